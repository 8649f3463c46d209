R35: the soft windows routed, rev B's guides from a copy without wires, the pix_clk tree's heavy stages
=====================================================================================================

R35 is the first full run with the soft windows of f3501a1. It reused
the synthesis, floorplan, grid and placement of the placement trial
(their stamps matched) and ran the clock tree, the route and on from there,
on ten threads (twelve from the fourth start). Beside it, rev B was tried again on R34's final database,
with a new global route, and the pix_clk tree was reworked at the tree
stage. Runs are named by the commit of their clone.

Route stage with the soft windows: DPL-0036 three times
--------------------------------------------------------

The first route (clone at 7b6505f) stopped in the antenna repair after its
global route::

  [INFO DPL-0034] Detailed placement failed on the following 2 instances:
  [INFO DPL-0035]  ANTENNA_346
  [INFO DPL-0035]  ANTENNA_347
  [ERROR DPL-0036] Detailed placement failed.

Both diodes were on ``net3443``, the input of ``sram_pin_predriver_143``,
which the placement had put in the new west window beside the smoothed RAM
(x 24.4 to 46.9 um, y 89.8 to 111.5 um). After placing the SRAM pin
inverters, the placement stage blocks the free sites of every gap row around
them (``PLACE gap windows ... blocked around the SRAM pin inverters``), and
the windows' rows are gap rows too. So a diode beside an inverter finds no
free site within reach, and neither did the second diode, put on the wire
in the blocked rows under the RAM at (80.0, 29.9) um. A probe on the failed
database confirmed it: ``check_placement`` reads a diode at a window row's
origin as outside the rows, and every free site of the window lies under a
hard blockage tile. R33's route passed the same repair; where its pin
inverters stood was not checked.

A first fix held the input nets of the SRAM pin inverters while
``repair_antennas`` ran, as the tie nets are held (2357d0b). The second route
then passed the global-route repair (setup -0.017 ns at ss, 0 overflow) and
its first detailed route (154 violations after 24 rounds, 59 minutes), and
stopped in the antenna rounds after the detailed route, on 9 diodes whose
nets were not read (that database was not kept): the hold covered the
global-route repair only. With the hold in both repairs
(43d41c0) and the new clock tree, the third route stopped at the
global-route repair again, on five diodes of ``south_gap0_clock``, whose
load is an early-leaf delay stage that the tree had put at about (63, 31) um
in the blocked rows under the smoothed RAM. So the hold treated one case of
a wider cause: any gate in or beside the blocked rows. The route stage now
lifts the gap and outer-row blockages ahead of its antenna repair, as the
ECO lifts them for its own legalisation, and keeps only the strip across
the core above slot A (9636516, which takes the hold out again). The
fourth start runs from the tree with it.

Rev B: guides from a copy without signal wires
-----------------------------------------------

R34's rev B trial lost setup to detours: a full global route on the routed
database counts the wires kept on unchanged nets against its capacity, and
changed nets that find no room go round. It was probed on R34's final
database with rev B's repair (900 changed nets), each probe one global route
after it, counting the nets whose guides run more than twice their
half-perimeter plus 200 um:

==========================================================  ===============  ==================  ==========
global route after rev B's repair                           detours, all     detours, changed    in macros
==========================================================  ===============  ==================  ==========
full, 100 rounds, on the routed database (R34's trial)      103              82 of 900           2
full, 100 rounds, ``-infinite_cap``                         17               n/a                 36
full, ``-use_cugr``                                         stopped (GRT-0076, a net without guides)
full, 100 rounds, on a copy without signal wires            47               9 of 900            0
==========================================================  ===============  ==================  ==========

On the copy, the changed nets' guides total 231,877 um against a
half-perimeter sum of 175,614 um; on the routed database they total
371,239 um. Infinite capacity routes straight, but across the macros.
So rev B now writes its repaired database, routes a copy without signal
wires (the clock tree keeps its wires) in a process of its own
(``eco/revb_guides.tcl``), and reads the guides back with ``read_guides``.
The nets that rev B left alone keep their wires, and the detailed route
takes the new guides for the changed nets only (d64c3e0).

The trial ran at 17bf917 on R34's final database in a build folder of its
own (``make -o build/flc/final.odb revb``, five threads). Its first start,
at d64c3e0, routed and then stopped in the first antenna round with
``invalid command name "NULL"``: rev A's ECO had already named its diodes
``eco_antenna_N``, and rev B's round asked for the same names. A diode's
name now skips names in use (17bf917), and the second start resumed from
the database written ahead of the detailed route (``REVB_RESUME=1``), which
repeated the route exactly (13,308 violations at its first round in both).

- Repair: 102 cells added and 270 resized at first, 900 changed nets lost
  their wires. 8 of the 900 have guides over the detour bar, the longest
  ``net4556`` (1,517 um half-perimeter, 4,682 um of guides); none lies
  inside a macro.
- Detailed route: 45 violations after 16 rounds (R34's trial: 80). The
  antenna rounds put 40 and then 2 diodes beside standard-cell inputs, and
  the short routes after them and after the two patch passes ended at 107,
  169, 233 and 297 markers in the router's own reports; the finishing
  stage's checker afresh read 44.
- Extracted, at ss: setup **+0.058 ns**, TNS 0 (R34's trial: -2.303 ns);
  hold +0.058 ns at ff with 60 ps uncertainty.
- Own checks: 144 cells added, 270 resized, 173 moved (0.43% of rev A's), no
  flop, hold buffers 0.25%; each broken copy fails as it must.
  ``check_clocks`` fails as rev A's frozen tree does (pix_clk skew 0.802 ns,
  insertion 3.653 ns at ss).
- Sign-off (``signoff run signoff/flc_revb.toml -j 8 --record``): slack now
  passes every item but one, which is the pending row ``flc_revb:slack``
  itself ("nothing fails under the pending row ... remove the row"), so the
  row is removed. Equivalence, frozen items, hold, IR, power, clocks,
  gate-level simulation and the rest pass. Open: electrical, 444 slew pins
  over 1.0 ns at ss (median 1.04 ns, worst 4.074 ns at
  ``u_line_delay.u_line_b_b1.din0[2]_reg/SCE`` on ``net4556``, a scan-enable
  branch from ``wire4556``, a ``buf_16`` at (892.4, 486.9) um with 17 pins,
  which is the changed net with the longest guides, 4,682 um against a
  half-perimeter of 1,517 um) and 46 capacitance pins; routing, 7 met4 spacing
  markers at the phasor RAMs' west pins and 3 met1 shorts of ``sm_word[17]``
  at (310.7, 643.8) um; LVS 171 of 172 items, that short; antennas, 6 nets,
  all at SRAM inputs; DRC 8 (7 ``m4.2`` at the same west pins and the ``npc.2`` that rev A
  carries). The verdict reads SIGNOFF FAIL with 23 groups passed; failed:
  slack (the stale row only); open: routing, antenna, DRC, LVS,
  electrical.

So the guides from the copy remove the detours that cost R34's trial its
setup. What is left is the electrical repair: rev B repairs once, on
placement estimates for its changed nets, with no margin, and has no second
pass on extracted parasitics, which rev A needed to close its own slew. The
next attempt is such a second pass.

Clock tree: heavy stages split
------------------------------

The own check has failed on pix_clk since R31 (R34: skew 0.804 ns and
insertion 3.638 ns at ss, against 0.7 and 3.5 ns). Traced on R35's tree at
the tree stage, the latest flops hang below six ``clkbuf_16`` stages from
the west port: the port buffer (0.58 ns), the root in the middle of the core
at the end of a 930 um wire (0.57 ns), two tree levels (0.47, 0.45 ns), a
fourth-level buffer with 17 loads from the middle band across the upper
macro row (0.72 ns, 0.57 ns of slew) and the leaf (0.53 ns). Three further
checks of the tree's own steps:

- The SRAM clock balance ran before the delay stages of the early leaves,
  so a buffer moved onto a leaf that was padded later became the latest
  sink (``u_line_a_b0`` clk0 at 3.19 ns).
- One ``clkbuf_4`` ahead of a north band leaf added 0.55 ns, twice its own
  delay, because the leaf driver then saw a slower input slew.
- Taking one stage out of the gates' delay chain was predicted to move the
  gated flops 0.41 ns earlier; measured, they moved about 0.25 ns, because
  the stage ahead then drives the longer wire.

The tree stage (779ce30) now gives every pix_clk buffer above the leaves
whose stage takes more than 0.42 ns at ss a second ``clkbuf_16`` beside it
on the same input, and cuts its loads in two, across a macro row where they
span one; a second pass takes what is still slow. Early-leaf stages are
added from 0.15 ns ahead of the median and kept only where the leaf comes
0.05 ns nearer to it. The SRAM clock balance follows the early leaves and may
hang a buffer on any net from its feed down to the leaf. The gates' delay
chain loses stages one at a time, each judged on the arrivals measured
without it.

Fifteen trials on R35's placement, at the tree stage (placement parasitics,
ss, no derates), the first and the last two:

=================================================  ==================  =============  ============  ==========
tree                                               pix_clk sinks (ns)  setup at ss    hold at ff    clock bufs
=================================================  ==================  =============  ============  ==========
R35's tree (7b6505f)                               2.651 to 3.202      +0.150 ns      +0.048 ns     341
heavy stages split, early leaves checked           2.430 to 2.847      +0.412 ns      +0.060 ns     373
and the delay chain trimmed by measured arrivals   2.428 to 2.770      +0.122 ns      +0.054 ns     372
=================================================  ==================  =============  ============  ==========

hclk stays at 1.708 to 2.181 ns. The worst pix_clk pin slew at ss on the
estimate falls from 0.575 ns (``clkbuf_leaf_55/A``) to 0.416 ns. Cell area
rises by 0.27%. After a global route on each tree (the route stage's first
command, then ``report_clock_latency`` without derates), the latest pix_clk
sink at ss reads 3.43 ns on the old tree (``u_line_b_b1`` clk0) and 3.10 ns
on the new one (``u_line_delay.wr_data_b[7]_reg``). The routed figures come
from the full run below. One risk was seen at the tree stage. On R34's
routes, the south band behind ``south_gap2_buffer`` gained 0.6 ns from the
estimate to the extracted parasitics, because its clock net went round the
east end of the lower macro row. If that recurs, those flops set the latest
sink.

The full run at landing
-----------------------

The fourth start (clone at 9636516, twelve threads, from the tree) lifted
1,274 placement blockages ahead of the antenna repair, and the repair went
through::

  ROUTE global route: setup WNS at ss -3.829 ns
  ROUTE repair round 3: setup WNS at ss 0.053 ns
  ROUTE 1274 placement blockages lifted for the antenna diodes
  ROUTE antennas repaired: setup WNS at ss 0.043 ns

Both global routes of the stage ended with 0 overflow (2,013,978 um and
2,002,952 um of wire). On the database written ahead of the detailed route,
``check_floorplan --after-tree`` reads the bands at 48.8, 66.2 and 40.5%
(north, middle, south), within the 68% bar. The first detailed route ended
at 156 violations after 24 rounds (the second start's, on the old tree, at
154). ``check_antennas`` then found 142 nets, and the first antenna round
after the detailed route put its diodes in with no placement failure (where
the second start had stopped) and began the next whole detailed route.

The run was still in the route stage when this record landed. Its route,
the ECO passes and the sign-off, and so the questions that R35 was started
for (do the read data buffers stand at their pins, does the gap route, what
do the tree's sinks read after routing), remain open for the next session,
which can resume from the stage databases if the build folder survives.

Rev B, second pass
------------------

Rev B now runs two passes, as rev A's ECO does (8692ddc): the second repairs
again on the first pass's database and its extracted SPEF and writes
``eco2.odb``, which finishing reads. It was started on the trial's first
pass above (``make -o build/flc/final.odb -o build/flc_revb/eco.odb revb``).
Its repair read 444 slew pins on the first pass's SPEF, 115 after
``repair_design`` and 0 on estimates after far-load buffers (33 on 25 nets), with 41
cells added and 38 resized in all. 141 nets lost their wires, 6 of them over
the detour bar (the longest ``net3895``, 903 um half-perimeter, 2,746 um of
guides) and none inside a macro. Its detailed route ended at 23 violations,
and its first antenna round put 12 diodes on 9 nets. It was in its antenna
rounds when this record landed, so its extracted figures, finishing and
sign-off are not here. The pass's first figures carry the label "rev A",
which in the second pass means the first pass's database.

Not run or not checked
----------------------

- No routed figure of the new clock tree, of the soft windows or of the
  lifted blockages exists yet. The risk of the south band behind
  ``south_gap2_buffer`` (above) is unresolved.
- Why ``net4556`` keeps a long detour on the copy without wires was not
  traced; its guides were not drawn.
- The count of changed nets over the detour bar is a report, not a check.
- The guard on the copy's global route was seen to stop on a bad input
  once: ``eco/revb_guides.tcl`` run with a prefix whose database does not
  exist exits 1 (ORD-0007) and writes no guide file, which ``eco/revb.tcl``
  turns into an error. The whole two-pass rev B has not run to its end.
