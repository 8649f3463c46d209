R08 outer bands with their own units only
=========================================

In R06 the placer could not hold its target density of 0.60 and raised it to
0.74 (GPL-0302), then filled the eight-row outer bands like the middle band.
The north band held 22,736 um2 of cells against about 1,100 um2 of its own
units, mostly datapath logic of the zone statistics, correction and
demodulator. Of the 378 nets whose global-route guides lay over the macros, 118
ran between the middle and north bands and 53 between the middle and south
bands, and about 18,100 of the 19,900 overflow in the congestion report lay over
the macro rows.

The outer bands are now sized from their own units at 65% (north 13.22 um,
south 13.60 um, middle 244.42 um), and the north band is blocked except an
opening beside each line macro's top-edge pins, which starts in the gap so that
the rails there still reach a met5 strap.

.. list-table::
   :header-rows: 1

   * - figure
     - R06
     - R08
   * - global route overflow
     - 22,112
     - 8,848 (met1 3,213, met2 4,698, met3 448, met4 489)
   * - nets routed over macros
     - 378
     - 207
   * - gap usage, worst cut
     - 55.2%
     - 47.0% (155 of 330 tracks)
   * - placed worst setup slack at ss (ideal clocks)
     - +0.132 ns
     - +0.451 ns
   * - setup after global route
     - WNS -5.726 ns, TNS -2072.8 ns
     - WNS -5.409 ns, TNS -1751.98 ns
   * - band densities (north, middle, south)
     - 72.2 / 69.2 / 70.7%
     - 32.6 / 70.6 / 64.7%

Of the remaining overflow, 7,371 lies over the south macro row: nets between
the middle and south bands (45, among them the configuration word), nets of
logic that the placer put into the gap windows (about 6,000 um2 besides the
SRAM pin inverters), and nets between those windows and the bands. The floorplan
check passes (utilization 47.98%) and fails on each of its five bad inputs.
