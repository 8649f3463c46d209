R07 clock tree on the 48% placement
===================================

``flow/cts.tcl`` ran on the R06 placement (commit 2f96e42, clean clone of the
CI run, 4 threads)::

    CTS placed: setup WNS 0.804 ns, hold -0.204 ns
    CTS 14 SRAM clock pins taken off the tree
    CTS 128 clock gates sized to sdlclkp_4
    CTS after tree: setup WNS 0.330 ns, hold -0.381 ns
    CTS hold buffers 104, 1058.5 um2, 0.31% of 338331 um2 cell area
    CTS ss: setup WNS -0.255 ns, TNS -0.339 ns, worst hold 0.060 ns
    CTS ff: setup WNS 2.827 ns, TNS 0.000 ns, worst hold -0.036 ns

The last ``pix_clk`` skew report of the stage (rise to rise) reads::

    2.782   4.146 latency
            1.364 skew

.. list-table::
   :header-rows: 1

   * - figure
     - R05 (34.7%)
     - R07 (48.0%)
   * - ``pix_clk`` skew, last report
     - 1.09 ns
     - 1.36 ns (limit 0.7)
   * - ``pix_clk`` insertion, latest sink
     - 3.76 ns
     - 4.15 ns (limit 3.5)
   * - ``hclk`` skew
     - 0.17 ns
     - 0.20 ns
   * - hold buffers
     - 0.24%
     - 0.31%
   * - setup at ss after repair
     - +0.99 ns
     - -0.255 ns
   * - worst hold at ff after repair
     - +0.025 ns
     - -0.036 ns

The latest sinks sit behind clock gates: the gain unit's node store
(``u_gain.g_set[*].g_zone[*]``) and the zone statistics' first-row sums
(``u_zone_stats.first_sum``). The tree builder gives each gate's flops a
subtree of their own behind the gate, which adds a gate delay and the extra
levels to the free register tree's depth. The earliest sinks are the read
capture flops of the line delay. This stage is not in CI, and the tree limits
stay open in ``signoff/pending``.
