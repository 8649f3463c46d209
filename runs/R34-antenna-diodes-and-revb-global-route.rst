R34: antenna diodes in the ECO, SRAM output buffers at the pin, rev B's global route
=====================================================================================

R34 starts from R33's routed database, as R33 started from R31's. The build
files of synthesis, floorplan, grid, placement, the tree and the route were
copied from R33's build folder into a new one, and ``make`` found every stamp
of those stages equal to the inputs of the commit, so it started at the ECO.
Rev B was tried on R33's final database in a build folder of its own, with
``make -o build/flc/final.odb signoff-revb``, which takes rev A's final
database as it stands. Probes and trials ran beside them on two to four
threads. Runs are named by the commit of their clone.

What R33 left, read from its databases and sign-off reports
----------------------------------------------------------

- Antennas (57 nets). 60 of the 63 gate pins over a ratio were standard-cell
  inputs (ratios 402 to 2,840 against 400 on met1 to met4, and up to 4,115
  against about 3,000 where a diode was already on the net), on nets that
  the ECO had routed again: its passes run no antenna repair, because
  ``repair_antennas`` crashes on the ECO's database (signal 11 in
  ``GlobalRouter::mergeSegments``, R31 and R33). Three were SRAM inputs
  (``addr0[5]`` of the smoothed RAM at 6,501 on met3, two ``din0`` pins at
  3,659 and 5,641 on met4, where a diode is already on the net).
- Capacitance (31 pins). Every one is a phasor RAM read data pin. The second
  pass's ``repair_design`` had put a ``clkbuf_2`` on most of these nets, and
  legalisation had moved it far along the gap: ``wire5182`` on the smoothed
  RAM's ``dout0[13]`` stood at (46.0, 29.9) um, 263 um from its pin at
  y 293.5 um, which read 71.0 fF. The gap beside these pins has rows only in
  the windows of the other pins (y 89 to 112 and 404 to 448 um beside the
  smoothed RAM), up to 150 um from a read data pin.
- Slew (32 pins, 1.51 to 1.60 ns at ss), on three nets that repair buffers
  drive: ``net5131``, a scan-enable branch from ``wire5132`` (a ``buf_16``
  at the east edge, 1877.7, 133.3 um) to 27 loads along 950 um of the band's
  south rows, ``net4890`` from ``wire4891`` at (1036.8, 19.0) um to 34 loads
  and diodes 900 um west, and ``net4417`` from ``wire4417`` to two far-load
  buffers. The second pass's last estimate had read 0 slew violators (its
  repair has a 20% margin).
- DRC ``npc.2`` (1). At (683.18, 553.26) um, between ``_54166_``
  (``o21ai_0``) and ``_64188_`` (``and2_0``), which abut in a row of the
  placement stage. Their npc shapes reach the shared edge in both cells, so
  the marker is not a plain spacing across it; the cause was not found.
- Clocks (own check). pix_clk insertion 3.620 ns at ss: the two latest sinks
  are SRAM clock pins (3.620, 3.605 ns), but the flops behind them already
  arrive at 3.542 ns, over the 3.5 ns limit, so moving the SRAM clock
  buffers alone cannot meet it. It needs the tree built again.

Changes (commits 59c7bc9, 12e77f1, 494311a, d864a45, eab45be)
-------------------------------------------------------------

- Antenna diodes after the ECO route (``flow/eco_route.tcl``,
  ``repair_antenna_pins``). ``check_antennas`` runs on the routed ECO
  database; each standard-cell input that it lists gets a ``diode_2`` beside
  its cell (legalised with every other cell locked), the net loses its wire
  and is routed again by an incremental global route and a short detailed
  route; then the check runs again, up to two rounds. A ``diode_2`` raises the
  allowed ratio to about 2,770 (the technology LEF's diffusion table at its
  0.43 um2). Macro inputs are left: their pins stand in the blocked gaps.
  Rev B's ECO routes through the same procedure.
- SRAM outputs over their limit by the SPEF are buffered at the pin ahead of
  the repair (``flow/split_loads.tcl``, ``buffer_macro_outputs``): a net whose
  one load (diodes aside) is a buffer keeps it, and the buffer moves to the
  pin with the diodes that guard its input; otherwise a new ``buf_4`` at the
  pin takes the loads. The pin's net is then set dont_touch, so that later
  repair rounds leave it as it stands. Legalisation takes the buffer to the
  nearest free site.
- In each repair round of an ECO pass, the far loads of each net that the
  pass made or changed and whose estimate exceeds two thirds of the slew
  limit get a buffer of their own, as the over-limit nets do.
- The nets whose global route guides lie more than 14 um inside a macro on
  met1 to met3 are counted ahead of each ECO detailed route
  (``report_guide_crossings``; ``scripts/guide_crossings.tcl`` counts them on
  any database).

Probe: antenna diodes on R33's ECO database
-------------------------------------------

On R33's ``eco2.odb`` (four threads, one round, four detailed-route rounds):
63 gate pins over a ratio, 60 diodes beside standard-cell inputs on 55 nets,
3 macro pins left; after the route ``check_antennas`` found 4 nets (4 pins)
over a ratio. The round took 806 s, and the route's report held 50 markers.

R34 rev A (12e77f1, pass 1 resumed at 494311a)
----------------------------------------------

The first start stopped in the pass's repair with ODB-0359: the route
stage's diodes stand FIRM, and ``buffer_macro_outputs`` moved one (fixed in
12e77f1). The second stopped after its main route (26 min) with ODB-0373: a
diode may not join a dont_touch net (fixed in 494311a: the hold is lifted
while the diode joins). A third start took a commit that also carried the
floorplan change below and began to build the floorplan again; it was
stopped within a minute, the commit was split, and the floorplan, grid and
placement files were copied back from R33's folder (their stamps then matched
again). The pass was resumed from its ``eco_global.odb`` (``ECO_RESUME=1``),
with the repair as 12e77f1 made it.

- Pass 1 (repair at 12e77f1, route and after at 494311a): the SPEF put 65
  SRAM output nets over a limit; 61 lone buffers moved to their pins and 4
  buffers were added, with 194 cells freed; legalisation moved 219 free cells
  more than 20 um, the farthest 225 um. The rounds' near-limit split added 9
  buffers on 7 nets. Main route
  1,589 s with 103 markers in its report; antenna round 1: 49 gate pins, 48
  diodes on 40 nets (the farthest 21.5 um from the cell it guards, 795 s);
  round 2: 2 pins, 1 diode. Touch-ups 384 and 372 s. Extracted: setup
  +0.050 ns at ss, hold +0.050 ns at ff, 50 slew and 46 capacitance
  violators, 1 antenna net (R33's first pass: +0.096 ns, 120 and 39).
- Pass 2, first run (494311a): 42 SRAM nets over a limit, 40 of them held
  dont_touch from pass 1, so 2 buffers; its antenna round 2 found only
  macro pins and returned after removing the fill, so the final database had
  none. Sign-off of that database: SIGNOFF FAIL with 23 groups passed; LVS
  failed with ``vccd1`` in 2,230 pieces, DRC read 2,176 ``hvtp.1`` and
  13,338 ``nwell.2a`` markers besides the 12 below. Kept in the build folder
  as ``signoff/full_nofill``; its figures were not recorded.
- Pass 2 again with the fix (4394fe5 on branch ``r34``: 494311a with d864a45
  and eab45be, which change only ``flow/eco_route.tcl`` and add
  ``scripts/guide_crossings.tcl``), by ``make -o build/flc/eco.odb finish
  views``: the first pass took both antenna rounds with diodes, so the
  early return that the fix changes was never reached there, and its
  database stands. 2 nets with guides inside a macro (both at its edge);
  route 1,260 s; antenna round 1: 5 pins, 3 diodes on 2 nets; round 2: only
  the 2 macro pins, left as they were; 30,101 fill and decap cells at the
  end. Extracted: setup +0.201 ns, hold +0.052 ns, 6 slew and 42
  capacitance violators.
- Finishing: 35 router markers afresh (R33: 37), 70 ring via boxes removed.
- Own checks (``make -o build/flc/eco.odb`` for each): floorplan, bands,
  crossings, four-state and the scan shift pass (chains 446, 446, 446, 445,
  445, 445, 445, 163); ``check_clocks`` fails: pix_clk skew 0.804 ns and
  insertion 3.638 ns at ss (R33: 0.769 and 3.620), hclk 0.454 and 2.169 ns;
  the latest sinks are again the clock pins of ``u_line_b_b2`` and
  ``u_line_a_b0`` (3.638, 3.589 ns) and flops at 3.529 ns. Hold buffers 68,
  0.25% of cell area.
- Sign-off (``signoff run signoff/flc.toml -j 8 --record``): **SIGNOFF OPEN
  with 24 groups passed and none failed**; open under their pending rows:
  routing, antenna, DRC and electrical. Setup +0.190 ns and hold +0.052 ns
  in every mode and corner, LVS 170 of 170 items, IR drop, power 72.31 mW,
  every clock item. Antennas: 2 nets, both SRAM inputs (R33: 57). Slew: 6
  pins at 1.53 to 1.54 ns on one scan-enable branch (R33: 32 up to 1.601
  ns). Capacitance: 42 phasor RAM read data pins, worst 57.11 fF (R33: 31,
  worst 71.0 fF): the moved buffers stand at the nearest window rows, up to
  150 um from their pins, and the held nets could no longer take a repair
  buffer, so the count rose while the worst fell. Routing: 6 met4 spacing
  markers at the phasor RAMs' west pins (R33: 7). DRC: 11 ``m4.2`` and the
  ``npc.2`` (R33: 13).

Rev B: global route guides through the macros
---------------------------------------------

R33's rev B routed its changed nets by the incremental global route that rev
A's ECO uses (``-start_incremental`` and ``-end_incremental``, five
congestion rounds each), and its detailed route held 688 shorts, most of
them into the macros. Its ``eco_global.odb`` has 27 nets whose guides lie
more than 14 um inside a macro on met1 to met3; rev A's ECO databases of R33
have 2, both at a macro's edge. ``net72`` (the start-of-line pixel input,
from its input buffer at (42, 632) um to its flop at (1000, 662) um) runs
up the west gap, along met1 across the raw RAM at y 814 um, and back down
through the band; ``_14863_``, a two-pin net 110 um long in the band, runs
into the raw RAM.

Probes, each rev B's script on R33's ``final.odb`` up to its global route,
then the count (two threads, one to four minutes each):

=====================================================  =========
variant                                                nets
=====================================================  =========
rev B's script as in R33                               27
clock nets not held dont_touch                         27
50 congestion rounds at the end                        27
``repair_design`` only, then legalisation              18
``repair_design`` only, no legalisation                9
``repair_design`` only, gap blockages lifted           18
``repair_design`` only, from ``eco2.odb``              18
``repair_design`` only, layer adjustments zero         13
``repair_design`` only, the crossing nets again        18
``repair_design`` only, 50 rounds at start, 5 at end   6
``repair_design`` only, 100 rounds at start and end    5
``repair_design`` only, no incremental route, then a   1
full global route of 50 rounds
five nets rerouted, drivers moved a site (no repair)   2
five nets rerouted, drivers resized (no repair)        2
all 76 input-port nets rerouted, resized               2
=====================================================  =========

So the cause is the incremental route's state after a repair of this size
(about 900 changed nets), not the database, the held clock or the blockages;
the legalisation adds to it (9 without it, 18 with it). The guides depend on
the congestion rounds at the start of the incremental route, and a full
route after the repair has none beyond
rev A's own. Rev B now routes globally in full with the route stage's 100
rounds (4c28a91). With it, the R33-based trial below counted 2 such nets
ahead of its detailed route.

The first trial start also lifted the gap blockages for rev B's legalisation;
rev A's final database keeps only the strip above slot A, so none was lifted,
and that change was taken out again (13d5578). The next start stopped with
DPL-0033: the buffers that ``buffer_macro_outputs`` moves to their pin were
locked with the unchanged cells and stayed off the site grid (b76e139 frees
them).

Rev B trial on R33's final database (b76e139)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -o build/flc/final.odb signoff-revb NUM_THREADS=5 SIGNOFF_FLAGS=--record``
in a clone at b76e139 whose build folder held R33's rev A stages. Its
``signoff-revb`` calls ``check-revb`` in a make of its own, which does not
take the ``-o``, so it began to build rev A again from the floorplan (the
commit carries the soft windows) and was stopped; ``check-revb`` and
``signoff run signoff/flc_revb.toml -j 6 --record`` then ran by hand on the
finished rev B database.

- ECO: ``repair_design`` at the 1.0 ns limit found 363 slew and 32
  capacitance violations, resized 269 cells and added 64 buffers; 10 SRAM
  output buffers moved to their pins, 58 far-load buffers; 123 cells added in
  all. The full global route took 259 s, and 2 nets then had guides more
  than 14 um inside a macro (R33's rev B: 27). The detailed route ended at
  80 violations after its 16 rounds (R33's rev B: 834); the antenna rounds
  put 116 and 17 diodes, 5 and 3 macro pins left.
- Extracted: setup -2.303 ns at ss (10 endpoints, TNS -6.086 ns), hold
  +0.051 ns at ff, 955 slew and 69 capacitance violators. The worst slews are
  detours: ``net60`` (a pixel input, 1,000 um from its input buffer to its
  flop along the band) runs in its guides up the west edge to the top of the
  die, along it to x 1890 um and back: 5.12 ns at its flop. Sign-off's wire length is
  1,622 mm against 1,483 mm for R34's rev A. In the probe below with the same
  route, the full global route saw 286,061 of the route stage's 521,053
  resources, with the routed nets' wires in place, for the 900 or so changed
  nets, and ended with an overflow of 120; that the wires take the
  difference is the likely reading, not a measured one.
- Own checks: 256 cells added, 269 resized, 184 moved (0.45%), no flop, hold
  buffers 0.25%; every broken copy fails as it must. ``check_clocks`` fails
  on pix_clk (skew 0.833 ns, insertion 3.685 ns at ss).
- Sign-off: SIGNOFF FAIL with 23 groups passed. The frozen items,
  equivalence, IR, power, clocks and hold pass. Slack fails (-2.303 ns).
  Routing: 12 met4 spacing markers at the phasor RAMs' west pins and one short
  between the smoothed RAM's ``addr1[6]`` and ``addr1[7]`` driver nets (R33's
  rev B: 804 violations); DRC 13 (12 ``m4.2``, the ``npc.2``; R33's: 599);
  LVS 170 of 171 items, the same short (R33's: 168 of 171); antennas 3 nets,
  all at SRAM inputs (R33's: 93); electrical 955 slew and 69 capacitance pins
  at ss.

Probes on the detours, each rev B's ``repair_design`` on R33's final
database and then one global route, with the count of nets whose guides run
more than twice their half-perimeter plus 200 um:

=====================================================  ========  ==========  =======
global route                                           overflow  in macros   detours
=====================================================  ========  ==========  =======
full, 100 rounds                                       120       1           71
full, 100 rounds, layer adjustments zero               5         1           60
incremental, 100 rounds at start and end               n/a       5           109
incremental, as above, layer adjustments zero          n/a       4           87
=====================================================  ========  ==========  =======

So every global route of the changed nets on the routed database leaves
some of them long detours, and the detailed route follows them. The next
attempt is to free the changed nets' neighbourhood as well, or to route rev
B's signal nets again in full with the tree, macros, pins and grid as they
stand; neither was run.

Floorplan: soft windows at the phasor RAMs' read data pins (f3501a1)
--------------------------------------------------------------------

The capacitance misses come from the floorplan: a read data pin stands up to
150 um along the gap from the nearest row. The floorplan now keeps rows in the
gaps beside each group of read data pins (widened by 10 um), under a soft
blockage that keeps global placement out; the ECO lifts every gap blockage for
its legalisation, so its buffer at a read data pin stands beside it. Judged at
placement and at global route on the placement, from R33's synthesis, against
the same stages from R33's placement (two threads and one thread):

=============================================  ==============  ==============
figure                                         R33 floorplan   soft windows
=============================================  ==============  ==============
rows in the gaps, um2                          18,747          33,826
cells in the soft windows (taps aside)         n/a             0 (west),
                                                               14 SRAM pin
                                                               inverters of
                                                               the line RAMs'
                                                               windows (east)
bands north / middle / south after placement   35.0 / 62.2 /   34.8 / 62.3 /
                                               29.1%           28.0%
global route overflow on the placement         0               0
worst gap cut                                  46.3%           46.3%
setup at ss after global route, before repair  -5.593 ns,      -8.561 ns,
                                               TNS -674.30     TNS -399.85
=============================================  ==============  ==============

The setup figures are those of the global route stage on the placement,
before the tree and before any repair at global route; the route stage
repairs from there (R33: -12.040 ns after its global route with the tree,
+0.072 ns after three repair rounds). ``check_floorplan`` passes on the new
placement, and each broken copy fails as it must. The route has not been run
with the soft windows: the next full run will show whether the read data
buffers stand at their pins and what the gap's routing makes of them.
