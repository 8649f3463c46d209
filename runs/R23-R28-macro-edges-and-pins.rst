R23 to R28 macro edges, pins and the route
==========================================

R23 took a fresh clone of 38adf8b through ``make signoff`` on ten threads,
with the routing shares 0.30/0.20/0.05/0.00 of ``flow/routing.tcl``. Its
placement and tree repeat R21's figures exactly (middle band 62.1%, setup
+0.076 ns at ss and hold +0.046 ns at ff after the tree). The route stage
stopped at the global route that decides overflow:

.. code-block:: text

   ROUTE global route: setup WNS at ss -4.907 ns
   ROUTE repair round 1: setup WNS at ss -0.004 ns
   ROUTE repair round 2: setup WNS at ss 0.055 ns
   met2            152499         68476           44.90%             0 /  1 /  5
   met3            123539         58869           47.65%             1 /  0 /  9
   [ERROR GRT-0116] Global routing finished with congestion.

All five congested cells of ``route_congestion_repair.rpt`` lie at y 503.7
to 510.6 um, x 110 to 270 um, each with capacity 0, on the nets
``sram_pin_driver_net_129`` to ``_135``. Those are ``addr0[7:1]`` of
``u_smooth_ram``, on its top edge at y 509.70 um. That edge covered 6.0 um
of its 6.9 um route cell, which then has no vertical capacity, while the
pins on it must leave vertically. The other macro edges with pins cover
0.28 um (slot B's tops), 3.7 um (slot A's bottoms) and 4.56 um
(``u_raw_ram``'s bottom) of their cells, and none of them overflowed.

R23 was then continued with ``ROUTE_ALLOW_OVERFLOW=1`` on seven threads, as a
fallback while the floorplan was changed. Its final global route spent all
100 congestion rounds on those cells, which cannot clear, and its detours
took setup at ss from +0.055 to -6.568 ns (TNS -11.48 ns), and to -6.993 ns
after antenna repair. A global route that cannot clear its overflow
therefore also spoils the timing that the repair reached.

Its detailed route is the first on this netlist and these routing shares,
and it converged in four rounds to a floor:

========  ==========
round     violations
========  ==========
0         30,448
1         21,859
2         20,245
3         6,736
4         158
5 to 63   157 to 159
========  ==========

``make drc-bins`` on its ``route_drc.rpt`` gives 157 markers, all on met4:
148 "NS Metal", 7 shorts and 2 spacing. 143 lie in gap 0 (x 0 to 100 um)
beside the phasor RAMs' west pins, 14 at their east edges (x 400 to 500 um)
beside ``dout1``, and the shorts join two tie nets at ``u_raw_ram``'s west
edge. Each marker is 0.15 um wide at the RAM's edge
(x 50.14 to 50.29 um). The turned RAMs' side pins are met4 stubs 1.06 um
long, and the column stood at x 50.14 um, on a met4 track (0.46 um offset,
0.92 um pitch), so the router's wire on that track overlapped each pin by
only 0.15 um. A rerun of the router on those nets with via-in-pin access on
met3 and met4 still left 148 after four rounds. R16's hot spot at the west
opening is gone: no square between y 500 and 700 um holds a marker. The
stage then stopped in the ECO, where this record ends for R23, since R26
and R27 supersede its floorplan.

R24 (2cb7085) lifted ``u_smooth_ram`` by one row (2.72 um), so that its top
edge covered 1.82 um of the route cell above the boundary. Placement
(middle band 62.3%) and the tree (setup +0.404 ns, hold +0.066 ns) were
sound, but global route overflowed by 55 after the tree and 39 after repair,
17 of the 18 congested cells along the RAM's top edge (y 510.6 to 517.5 um)
on the opening's own nets, and one in the north band above slot A. Setup
after repair was -1.629 ns.

R25 (50460a3) lifted it three rows (8.16 um), so that the edge covered only
0.36 um of the cell above, as slot B's top edges do. Placement gave 62.2% in
the middle band and the tree +0.122 ns and +0.052 ns. Global route after the
tree overflowed by 22, every congested cell again on ``addr0``, ``csb0`` and
``web0`` of the RAM, now in the cell below the boundary, which the RAM
covers whole. The run was stopped there.

The pins explain all three. They are met3 shapes 1.06 um deep (y 516.80 to
517.86 um in R25), and global route gives a pin the cell that it lies in,
while a cell that a macro covers even in part has no vertical capacity.
Slot B's top pins are on met4, the vertical layer, and are not held to one
cell. So the cell of the met3 pins must reach above the edge, by enough for
a few horizontal tracks that lead the nets along the edge to free cells,
and by no more than the 2.72 um halo, or placed cells share it and their
nets have no way up. ``u_raw_ram``'s mirrored bottom edge has 2.34 um and
routed in every run.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - top edge of ``u_smooth_ram``
     - edge below its cell's upper boundary
     - overflow after the tree / after repair
   * - R23
     - 38adf8b
     - 509.70 um
     - 0.90 um
     - 19 / 14
   * - R24
     - 2cb7085
     - 512.42 um
     - 5.08 um (cells in the cell)
     - 55 / 39
   * - R25
     - 50460a3
     - 517.86 um
     - -0.36 um (pins in a covered cell)
     - 22 / not run
   * - R26
     - 3af3188
     - 515.14 um
     - 2.36 um
     - see below

R26 lifts the RAM by two rows (5.44 um). ``flow/floorplan.tcl`` takes the
first lift of up to four rows that leaves 1.5 to 2.72 um, and
``check_floorplan`` fails any other. The rows under the lifted RAM are
blocked but for the openings beside its port-1 pins.

R26 (3af3188, eight threads) placed the middle band at 62.3% (62.4% by
``check_floorplan``) and left setup +0.513 ns at ss and hold +0.054 ns at ff
after the tree. Global route after the tree overflowed by 12, once in a
congested cell (the north band above slot A's byte 0) and eleven times on
met3, and the route after repair cleared all of it in 3 minutes 53. That
fresh route took setup from +0.063 to -0.905 ns (TNS -4.05 ns), and antenna
repair to -1.176 ns, so the stage stopped short of detailed routing. Its
database ahead of detailed routing reads a middle band of 66.9% with
``check_floorplan --after-tree`` (north 34.5%, south 43.5%), against the
68% bar.

``flow/route.tcl`` now runs a third repair round on that route, whose
incremental route may not leave overflow (4286c60). Restarted at the route
stage, R26 reached:

.. code-block:: text

   ROUTE repaired: setup WNS at ss -0.905 ns
   ROUTE repair round 3: setup WNS at ss 0.071 ns
   ROUTE antennas repaired: setup WNS at ss -0.218 ns

R27 (3d005dc) puts the phasor column on a multiple of 0.92 um, one site
west (x 49.68 um), so that a met4 track crosses each side pin 0.46 um inside
its edge. ``check_floorplan`` fails a phasor RAM off that pattern.

R27 placed the middle band at 62.2% and left setup +0.323 ns and hold +0.044
ns after the tree, but its global route after the tree overflowed by 42, all
in the north band above slot A's byte 0 (x 500 to 900 um), and read -34.217
ns at ss. Slot A's top edge covers 1.16 um of its route cell (y 1166.1 to
1173.0 um), and the band's first row above the halo (y 1170.40 to 1173.12
um) stands in that cell, which has no vertical capacity. R24 and R26 had one
congested cell there each; R27's placement put more of the band's nets in
that row. The run was stopped at that global route.

R28 (e87ce72) blocks the north band below the upper boundary of that cell,
so the band starts at y 1173.00 um with two rows (8,546 um2 of rows for
about 3,000 um2 of cells).

Detailed routes of R26 and R28
------------------------------

R26's route stage, restarted with the third repair round, started detailed
routing at zero overflow and -0.218 ns. R28 started it at zero overflow and
+0.021 ns, with the middle band at 66.9% after the tree and repair
(``check_floorplan --after-tree`` on its ``route_global.odb``). Both
converge like R23's fallback, to a floor:

========  ==========  ==========
round     R26         R28
========  ==========  ==========
0         31,546      32,717
1         22,857      23,186
2         21,540      22,121
3         7,523       8,513
4         2,101       3,266
5         892         1,633
10        170         345
11        156         241
19        162         158
28        168         158
63        167         not reached
========  ==========  ==========

``make drc-bins`` on R26's report after 64 rounds gives 167 markers, all on
met4: 150 NS Metal, 14 shorts and 3 spacing, in gap 0 beside the phasor
RAMs' west pins and at their east edges, as in R23. R26's first detailed
route took 1 hour 35 minutes on eight threads. Antenna repair then found
133 nets and put in 477 diodes, and the router's second pass went from
10,326 to 829 markers in eight rounds before the session ended.

R28's floor of 158 came in round 19, so moving the phasor column onto the
met4 track pattern did not remove it. After 64 rounds its report holds 167
markers, all on met4: 149 NS Metal, 15 shorts (two SRAM pin driver nets,
``sram_pin_driver_net_142`` and ``_143``, and the two tie nets of R23) and 3
spacing, in the same squares as R26. Each NS Metal marker is again 0.15 um
wide at the RAM's edge, now x 49.68 to 49.83 um, although a track crosses
the pins 0.46 um inside it. The track position is therefore not the cause;
the sliver forms at the pin's edge whatever the track, and the cause of the
floor is open. Neither run reached extraction, the ECO stage, GDS or
sign-off; R28 was stopped after its first detailed route.

The new rules of ``check_floorplan`` were seen to fail on R23's
``place.odb``, which has the old floorplan:

.. code-block:: text

   check_floorplan: FAIL macros: u_raw_ram's side pins miss the met4 tracks
   check_floorplan: FAIL macros: u_smooth_ram's side pins miss the met4 tracks
   check_floorplan: FAIL macros: u_smooth_ram's top edge lies 0.90 um below its route cell's upper boundary, expected 1.5 to 2.72 um

The north band's start above slot A's route cell has no check of its own.
