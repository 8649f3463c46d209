R10 outer bands fenced, tree on the port nets
=============================================

R09 left 180 nets over the south macro row, among them the AHB pins' own
nets: the placer had put the AHB slave in the middle band, 450 um from its
pins. The plan puts the AHB slave, the fabric halves of the crossings and slot
B's write registers in the south band, and slot A's in the north band, but
nothing held them there. Four changes went into this run (commit ed5cc26,
apart from the shared-cone rule of R11):

- Each line slot loads its write data only for its own writes. Loaded every
  cycle, the two register sets were equal, synthesis merged them, and one set
  drove both outer bands. Cells rose from 40,041 to 40,279 and the
  synthesized area from 274,231 to 275,970 um2; the die is now 1916.92 x
  1198.08 um.
- Placement fences the outer bands. The hclk registers, the AHB port buffers
  and slot B's write registers with their fan-in cones (1,025 cells, 9,683
  um2) go south, slot A's (160 cells) north. The placer's own regions gave
  each band a negative target density and the detailed placer's crashed, so
  the fenced cells are placed with the rest, dealt into their band in x
  order, held there while the rest is placed again, and then legalized.
- The south band is sized from the whole configuration crossing and the port
  buffers. At 65% and half the crossing it held 13.6 um of rows and reached
  97% after repair.
- The clock tree is built on the port nets only, so each clock gate drives
  its 16 or 17 flops itself. Left to the tree builder every gate had two
  buffer levels of its own and the gated flops were the latest sinks.

.. list-table::
   :header-rows: 1

   * - figure
     - R09
     - R10
   * - placed worst setup slack at ss (ideal clocks)
     - +0.168 ns
     - +1.343 ns
   * - band density after placement (north / middle / south)
     - not fenced
     - 48.7% / 74.9% / 67.6%
   * - gap usage, worst cut
     - 38.6%
     - 47.6% (162 nets on 340 tracks)
   * - global-route overflow
     - 4,279
     - 6,759
   * - pix_clk skew / insertion at ss after the tree
     - 1.12 / 3.84 ns (earlier tree, ``scripts/check_clocks.py``)
     - 0.437 / 3.461 ns
   * - hclk skew / insertion at ss
     - 0.17 / 1.45 ns
     - 0.097 / 1.421 ns
   * - setup / hold after the tree and repair
     - -0.255 ns at ss / -0.036 ns at ff (R07)
     - +0.985 ns at ss / +0.043 ns at ff
   * - hold buffers
     - 0.31% (R07)
     - 0.10% (33 cells)

Tree figures are from ``scripts/check_clocks.py`` on the clock-tree database
with estimated parasitics, without the SDC's derates; with them pix_clk reads
0.761 ns of skew and 3.634 ns of insertion at ss.

The fences cut the crossings of the south row to 199 nets, but overflow rose,
because they now all pass gaps 1 and 2 next to the AHB pins, whose vertical
capacity at global route is about 40 tracks each. Twenty more ran from the
south band to the north band through both rows: a cell shared by both slots'
write-data cones had been fenced south (fixed in R11). A first routing pass
on this placement was started with overflow allowed; its global route after
the tree read 16,883 overflow, and the run was stopped before detailed
routing.
