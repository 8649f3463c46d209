R32 and R33: far loads, SRAM output buffers and a second ECO pass
==================================================================

Both runs start from R31's routed database. Synthesis, floorplan, grid,
placement, the tree and the route were not run again: their build files were
copied from R31's build folder into a new one, and ``make`` found every
stamp of those stages equal to the inputs of the new commit (the hashes of
their scripts and databases), so it started at the ECO. What follows the
route is new in each run: the ECO, finishing, the own checks, sign-off of
rev A (``--record``) and rev B's ECO, finishing and sign-off.

What R31 left, read from its databases
--------------------------------------

- Slew and capacitance. The ECO's last estimate read 54 slew violators, and
  its extraction and sign-off 118. ``repair_design`` plans and judges a net
  on a Steiner tree, which crosses the macros; the routed nets go round the
  line RAMs. ``u_gain.band[0]``: an ``sdfxtp_4`` at x 124 um with loads at
  x 426, 473 and 886 um, 468 fF and 2.95 ns at the far pins at ss. The
  scan-enable branch from its input buffer (a ``clkbuf_16`` at the south-east
  edge) to 45 loads read 1.9 ns, and ``test_mode``'s port net, whose input
  buffer stood far from the pin, 1.68 ns over 11 antenna diodes. The SRAMs'
  read data pins drive nets to nearby loads, and 37 of them were over the
  pins' 27.56 fF (up to 46.7 fF at tt).
- Clock pin slew at tt (17 pins). Two hclk leaves along the south edge each
  drove a dummy load (``clkload6``, ``clkload7``, inverters that the tree
  builder adds for balance) that legalisation had put 595 um away in the
  middle band: 0.84 and 0.68 ns of slew at those dummies at ss. The pix_clk
  leaf ``clknet_leaf_144_pix_clk_regs`` drove ``sm_word[29]`` and
  ``sm_word[30]`` 450 to 560 um away, with two antenna diodes out there.
- Antennas. 30 of the 50 nets were SRAM read data nets (the macro pin gives
  the checker no diffusion).

The estimates of the clock nets are no guide: ``estimate_parasitic_net`` read
0.08 ns at the hclk dummy that routed at 0.84 ns.

R32 (67ae08a)
-----------------

``make signoff NUM_THREADS=8 ROUTE_ITERATIONS=24 ECO_ROUTE_ITERATIONS=16
SIGNOFF_FLAGS=--record`` in a clone at 67ae08a (c594fbc with the fix of a
NULL net in the re-estimate of moved cells). New in the ECO
(``flow/split_loads.tcl``): far dummy loads beside their driver; a
``clkbuf_8`` beside a leaf's flops more than 300 um from its driver; and in
each repair round, for the nets that the report still lists, a ``buf_8`` at
the centre of each group of loads more than 150 um from the driver (at the
pin for an input port).

- ECO: 3 dummies moved, 2 clock buffers, 9 far-load buffers in round 1. The
  last estimate read 0 slew and 8 capacitance violators and setup +0.237 ns.
  Route 1,468 s, touch-ups 333 and 353 s; 316 markers in the last
  touch-up's report before its patches. Extracted: setup -0.106 ns at ss
  (one endpoint), hold +0.050 ns at ff, 78 slew and 40 capacitance
  violators.
- Finishing: 46 router markers afresh, 70 ring via boxes removed.
- Own checks: floorplan, bands, crossings, four-state and the scan shift
  pass (chains 446, 446, 446, 445, 445, 445, 445 and 163 flops).
  ``check_clocks`` fails: pix_clk skew 0.877 ns and insertion 3.729 ns at
  ss, hclk skew 0.731 ns. The latest sinks are ``sm_word[30]`` and
  ``sm_word[29]`` (3.729 and 3.723 ns): the ``clkbuf_8`` beside them added
  its delay to the long wire's. Hold buffers 0.25% of cell area.
- Sign-off of rev A: clock pin slew at tt passes (0 of 3,281 pins over, from
  17); the hclk port skew fails at 0.6214 ns against 0.6 ns
  (``data_index[3]`` at 2.402 ns, behind its new buffer). Slack fails on
  one endpoint (-0.106 ns, ``set_avg[1]_reg`` to ``u_demod.ram_din[25]_reg``).
  Electrical: 78 slew pins at ss (worst 2.649 ns at ``fanout4935/A``, a net
  that a delay cell drives) and 40 capacitance pins; routing 16 met4 spacing
  markers; antenna 49 nets.

The rev B part of R32 was stopped in its detailed route (1,034 markers at
the 20th round, with no bound on the rounds), to free the cores for the
trials below.

Trials between the runs
-----------------------

- A second ECO pass on R32's ECO database (``ECO_STAGE=eco2``, 4fb0e6c, two
  threads, stopped in its detailed route): on the extracted SPEF its repair
  read 52 slew and 17 capacitance violators after ``repair_design``, 0 and 0
  after the upsizing, the SRAM output buffers (17) and the far-load split,
  and setup +0.216 ns after ``repair_timing``.
- Antenna repair in a session of its own on R31's ECO database: a full
  global route (89 s) then ``repair_antennas``; it crashed with signal 11 in
  ``GlobalRouter::mergeSegments``, as it does after the ECO's incremental
  global route.
- Rev B with rev A's 20% repair margins on R32's final database (bf5e65a,
  8 rounds): 17 buffers at SRAM outputs and 16 for far loads, 832 cells
  resized and 2,297 nets rerouted; after 8 rounds the route held 2,511
  markers (2,013 shorts, 407 metal spacing, 77 NS Metal). 1,585 of the
  shorts name a macro instance (the raw, line and smoothed RAMs) and 370 a
  supply net; the fullest 100 um squares lie from x 400 to 500 um and from
  y 700 to 1,000 um. R32's rev B without margins held 937 at the same round, so
  the margins were taken out again (f380e64). Why a route that starts from
  the final database runs into the macros, where the ECO passes that start
  from the route stage's or the first pass's database do not, was not found.

R33 (18f18e5)
-------------

``make signoff NUM_THREADS=6 ROUTE_ITERATIONS=24 ECO_ROUTE_ITERATIONS=16
SIGNOFF_FLAGS=--record`` in a clone at 18f18e5 on six cores. Against R32:
far flops move to the nearest leaf of their root within 150 um instead of
getting a buffer (``sm_word[29]`` and ``sm_word[30]``, with the two antenna
diodes out there), each SRAM output over its capacitance limit gets a
``buf_4`` at the pin that takes all its loads, and a second ECO pass
(``eco2``) repeats the repair on the first pass's extracted SPEF.

.. list-table::
   :header-rows: 1

   * - ECO pass
     - cells added / resized
     - nets rerouted
     - route, touch-ups (s)
     - last report before patches
     - extracted setup / hold
     - slew / capacitance pins
   * - first (from R31's route)
     - 228 / 189, 4 SRAM output buffers, 9 far-load buffers
     - 668
     - 1,620; 461, 494
     - 320
     - +0.096 / +0.050 ns
     - 120 / 39
   * - second (from the first)
     - 107 / 34, 14 SRAM output buffers, 3 far-load buffers
     - 149
     - 1,100; 588, 618
     - 149
     - +0.162 / +0.050 ns
     - 32 / 31

- Finishing: 37 router markers afresh (R31: 46), 70 ring via boxes removed.
- Own checks: floorplan, bands, crossings, four-state and the scan shift
  pass. ``check_clocks`` fails: pix_clk skew 0.769 ns and insertion 3.620
  ns at ss (latest: the clock pins of ``u_line_b_b2`` and ``u_line_a_b0``,
  3.620 and 3.605 ns; earliest ``u_line_b_b0.din0[6]`` at 2.850 ns), hclk
  0.458 / 2.158 ns. Hold buffers 68, 0.25% of 282,789 um2.
- Sign-off of rev A: SIGNOFF FAIL, 23 groups passed. Slack passes (+0.162 ns
  setup at ss, +0.050 ns hold at ff); clocks: every item passes (0 clock
  pins over 150 ps at tt, port skew 0.325 and 0.352 ns), and the group
  fails only because its pending row no longer matches a miss (removed
  here). LVS 170 of 170, IR 0.105% and 0.116%, power 72.40 mW. Open:
  electrical (32 slew pins at ss, 1.51 to 1.60 ns; 31 capacitance pins,
  the phasor RAMs' read data pins up to 71.0 fF), routing 7 met4 spacing
  markers, DRC 12 ``m4.2`` and 1 ``npc.2``, antenna 57 nets.

Reading R33
-----------

- The phasor RAMs' read data pins face the west core edge. Each read data
  wire goes round its macro, and the buffers that the ECO puts at the pins
  were legalised 100 to 140 um away (``eco2_macro_out_10`` at 140 um from
  ``dout0[24]``). The pin still drives the long wire: 31 capacitance pins,
  and 32 of the 57 antenna nets. The buffer needs a place in the channel
  between the macro and the core edge, or a diode at its input.
- The split's buffers carry long input wires too: ``eco2_split_15/A`` breaks
  the met3 antenna rule (ratio 1,067). A diode beside each new buffer's
  input, placed with it, would cover both cases; the ECO cannot call
  ``repair_antennas``.
- The ``npc.2`` at (683.18, 553.26) um lies between an ``o21ai_0`` and an
  ``and2_0`` that abut; it has been there since R31.
- pix_clk's latest sinks are now two line RAMs' clock pins, behind SRAM
  clock buffers that the tree's balance placed 170 to 530 um from the pin
  or from their upstream buffer; the earliest are south-band flops of
  ``u_line_b_b0``.

Rev B's route and the macros
----------------------------

R33's rev B ECO (f380e64, without margins) resized 269 cells, added 133 and
took the wires off 925 nets. Its detailed route went from 9,970 markers to
834 in 16 rounds (648 shorts, 513 of them naming a macro and 116 a supply
net; 114 metal spacing, 64 NS Metal). The global route guides that it
wrote (``eco_global.odb``) run some rerouted nets straight through the
macros: ``net3725`` has a met2 guide from y 0 to 483 um at x 649 to 656 um,
across ``u_line_b_b0``, and met1 guides along the die's south edge below the
core; ``net3744`` has a met1 guide at y 766 to 773 um across the raw RAM. The
same incremental global route on R33's final database in a session of its
own (``global_route -start_incremental``, that one net's wire removed,
``-end_incremental``) gave ``net3725`` guides that go round the smoothed RAM
through the middle band, as it did on the second ECO pass's database. So the
final database is not the cause; something in rev B's session between the
two calls is, and it was not found. The rev A ECO passes,
which run the same calls, route clean of such shorts.

R33 rev B results
-----------------

Rev B's finishing stopped on the first try (ORD-0007: ``flow/finish.tcl``
now reads ``eco2.odb``); c7e9d81 copies rev B's ``eco.odb`` to that name,
and ``make signoff-revb NUM_THREADS=12 ROUTE_ITERATIONS=24
ECO_ROUTE_ITERATIONS=16 REVB_ROUTE_ITERATIONS=16 SIGNOFF_FLAGS=--record``
ran finishing, the own checks and sign-off in the same clone.

- ECO, extracted: setup +0.173 ns at ss, hold +0.257 ns at ss and +0.056 ns
  at ff with 60 ps uncertainty, 450 slew and 32 capacitance violators
  against the 1.0 ns rule. Finishing: 861 router markers afresh.
- Own checks (``check_eco``): 133 cells added, 269 resized, none removed,
  176 moved (0.43% of rev A's), no flop added, 69 hold buffers (0.25% of
  285,611 um2), macros and grid as rev A; every broken copy failed as it
  must. ``check_clocks``: pix_clk 0.774 / 3.626 ns, hclk 0.459 / 2.167 ns at
  ss (fails as rev A's does).
- Sign-off: SIGNOFF FAIL, 22 groups passed (equiv, frozen, bench, gatesim,
  ir, power, macros, grid, crossings among them). Slack and clocks fail only
  on their R22 pending rows, removed here. Open: routing 804 (688 shorts),
  DRC 599, LVS 168 of 171 (wires into the macros' inner met1, one short),
  antenna 93, electrical 450 slew and 32 capacitance pins.
- ``make handoff`` built rev B's views in a few minutes at three threads;
  the check passed and both broken copies failed as they must.

Release bars
------------

``signoff run signoff/flc.toml --release`` on R33's rev A (clone files of
f380e64, pending list of 18f18e5): SIGNOFF FAIL, 24 groups passed; routing,
antenna, DRC and electrical fail, and clocks fails on its stale pending row.
The release bars were not run on rev B: its normal sign-off already fails
on routing, DRC and LVS. Release 1.0 is not declared.
