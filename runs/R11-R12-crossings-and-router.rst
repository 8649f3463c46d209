R11 and R12 shared cones, spread AHB pins and router capacity
=============================================================

Three causes of the R10 overflow were taken in turn, each judged at global
route on the placed design.

- R11: a cell in both slots' write-data cones stays free. Twenty nets that
  ran from the south band through both macro rows to the north band then
  start in the middle band. Overflow fell from 6,759 to 5,363; 199 nets still
  crossed the south row, most of them through gaps 1 and 2 next to the AHB
  pins.
- R11, second run: the router was allowed every vertical track in the gaps
  through a region adjustment of zero. The router then counted 56.7 million
  tracks of resource, the macros' included, and overflow rose to 8,523, so
  the region adjustment was dropped.
- R12: the 114 south pins spread over the whole south edge at 12.42 um (order
  unchanged), so the AHB slave spreads along the band and its nets reach
  gaps 1 to 4. The south band is sized at 55% of its rows. Crossings fell to
  180 nets and overflow to 6,068, still mostly over the south macro row.

The congestion report then showed where the rest came from. About 53 nets ran
straight up over the south macros: each such net adds one overflow for every
6.9 um route cell it crosses, so 3,442 vertical overflow over the row is some
50 nets, not thousands. Their detour runs horizontally along a south band of
three route-cell rows, whose met1 tracks the router held back by 45%. The
same placement was routed globally with four sets of layer adjustments, with
100 congestion iterations:

.. list-table::
   :header-rows: 1

   * - adjustment met1 / met2 / met3 / met4
     - overflow
     - usage
   * - 0.45 / 0.35 / 0.10 / 0.10 (R10 to R12)
     - 5,404
     - 57.0%
   * - 0.30 / 0.25 / 0.10 / 0.10
     - 2,710
     - 49.6%
   * - 0.20 / 0.20 / 0.05 / 0.05
     - 1,381
     - 45.7%
   * - 0.15 / 0.15 / 0.05 / 0.05
     - 1,217
     - 43.9%
   * - 0.20 / 0.20 / 0 / 0 (adopted)
     - 551
     - 42.6%

What remains at 0.20 / 0.20 / 0 / 0 is still over the south macro row (234
vertical, 148 horizontal) and in the south band (82 horizontal). The lower
layers are held back less than the closing notes advise for detailed
routing, so the routed run (R13) shows whether the router can use them.

The clock tree on the R12 placement gave pix_clk 0.696 ns of skew and 3.500
ns of insertion at ss (estimated parasitics, no derates). One flop,
``u_demod.raw_dout[25]_reg``, hangs on a level-five buffer and is 0.25 ns
earlier than every other sink; without it the skew would be about 0.45 ns.
It was left as it is.
