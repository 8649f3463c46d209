R05 clock tree on the first placement
=====================================

``flow/cts.tcl`` ran on a copy of the R02 placed database (34.7% utilization,
4 threads) to see the tree before the floorplan changed. The 14 SRAM clock pins
were taken off the tree and hung on nearby register leaves afterwards, and the
128 clock gates were sized to ``sdlclkp_4``.

::

    CTS after tree: setup WNS 1.056 ns, hold -0.318 ns
    CTS hold buffers 80, 818.3 um2, 0.24% of 334805 um2 cell area
    CTS ss: setup WNS 0.992 ns, TNS 0.000 ns, worst hold 0.241 ns
    CTS ff: setup WNS 2.866 ns, TNS 0.000 ns, worst hold 0.025 ns

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion (ns)
     - skew (ns)
   * - ``pix_clk``, first skew report of the session
     - 2.69 to 3.76
     - 1.07 (limit 0.7)
   * - ``pix_clk``, second skew report of the session
     - 2.57 to 3.67
     - 1.09
   * - ``hclk``, ss
     - 1.28 to 1.46
     - 0.17

The log does not name the corner of each skew report, so both are given. Setup and hold repair close at both corners with a small hold-buffer share, so
the tree itself is the problem. The latest sinks are the node store flops behind
the gain unit's 96 clock gates (``u_gain.g_set[*].g_zone[*]``), which the tree
builder puts on branches of their own and balances only coarsely against the
free register tree. The insertion limit (3.5 ns) and the skew limit are missed.
Still open: placing each clock gate beside its flops before the tree, or a
tree built per gate group with the gates' clock pins moved to a matching level.
The SRAM clock pins were attached up to 460 um from their leaf, which also
needs a closer leaf.
