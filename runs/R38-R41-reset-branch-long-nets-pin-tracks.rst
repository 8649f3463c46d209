R38 to R41: the reset synchronizer branch, long nets in the ECO, a third pass and the phasor RAMs' side pins on the tracks
==========================================================================================================================

This session read R37's failures back to their causes, changed the ECO for
each, and ran the changed ECO as R39 on R37's own first pass (R35's routed
database), through finishing and the whole sign-off. Beside it, a probe of
the phasor RAMs' pin access led to a floorplan change, and the clean run
that had started from the last landing (R38) was stopped for it and started
again from the new commit (R41). Runs are named by their order; their
commits are given with each.

Causes read on R37
------------------

Each was read on R37's databases (``route.odb``, ``eco.odb``, ``eco2.odb``,
``final.odb``) with short OpenROAD scripts.

- **Recovery into** ``u_hrst_pix`` (-0.292 ns at ss). The path runs from
  ``hresetn`` through ``hold4497`` (dlygate4sd3_1, 1.236 ns) into
  ``input12`` (clkbuf_16 after the second pass) and a 1 mm net to the
  synchronizer in the middle band. The SDC bounds it by
  ``set_max_delay 15`` from the port, with 11 ns of input delay on top of a
  2.24 ns reference arrival, which leaves 1.63 ns. The delay cell was put
  there by the route stage's hold repair for the port's other loads (the
  hclk flops' removal checks); the synchronizer pins have no hold check
  (``set_false_path -hold``), but they sat behind it. The second pass
  resized ``input12``, and the net was routed again with more met1 and met2:
  893 ohm on the route stage's SPEF, 2,086 after the first pass and 2,340
  after the second (0.427 ns on the wire).
- **Scan-enable branch** ``net4129`` (3.83 ns at ss). From ``place4129`` in
  the middle band to 15 flops along the south edge and two groups in the
  middle band. Each pass changed its driver (buf_6 to clkbuf_8 to buf_12):
  a changed driver changes the net's pins, so the net loses its SPEF for a
  placement estimate, which passed, and its wire for a new route. Its wire
  grew from 1,652 um at the route stage to 2,505 um and then 4,278 um (1,398
  um of it on met1).
- **Clock pins at tt** (155.67 ps on six flops of ``clknet_4_2__leaf_hclk``).
  The ECO had moved the leaf's dummy load ``clkload2`` from x 1409 um to its
  driver at x 1003 um; its antenna diode ``ANTENNA_1205`` stayed, 419 um
  away, and kept a 400 um met3 branch on a leaf whose flops all stand within
  20 um of the driver. A second stray diode (``ANTENNA_1218``, 202 um) was
  on ``eco_clock_repeater_3_net``. The six pins read 0.250 ns at ss; over
  R37's sign-off the tt to ss ratio of clock-pin transitions was 0.58 to
  0.66.
- **Long data nets** (R39's second pass, below). ``net3464`` runs from
  ``place3464`` at x 1388 um to loads at x 531 and 28 um; it read 3.89 ns on
  the route stage's SPEF and 3.54 ns after two passes, because each pass's
  ``repair_design`` upsized its driver (buf_4 to buf_6 to clkbuf_16) and so
  judged it on an estimate.

ECO changes
-----------

- 75e1f0e: a third ECO pass (``eco3``), which finishing now reads
  (``FINISH_FROM``); nets with a load more than 150 um from their driver are
  left to the split of far loads instead of being upsized; the synchronizer
  pins of a reset port move off a delay cell onto a buffer of their own at
  the port (``isolate_delayed_port_pins``, flow/split_loads.tcl); a moved
  dummy clock load takes its diodes, and diodes on a clock net that stand
  far from its driver and 30 um from any other load move beside the driver.
  A dry run on R37's ``eco.odb`` moved both stray diodes, put the
  ``u_hrst_pix`` pins on ``eco2_reset_hresetn`` (setup slack on the
  estimate +1.93 ns), left ``pix_rst_n`` as it was (no delay cell), did
  nothing the second time, and left 10 of 18 drivers to the split.
- 950073e: long nets over a limit by their SPEF get a buffer half way to
  their loads farther than 400 um, in the gap of a macro row between,
  repeated on the new nets until no driver keeps such a load
  (``repeat_far_loads``), ahead of the repair and on the nets that a
  round's repair leaves over a limit. The half-way point is the clock
  repeaters' (``halfway_point``). A first version stacked buffers in one
  gap without end on R39's ``eco2.odb`` (a bound of 5,000 nets stopped it);
  a row within 50 um of the new buffer no longer counts as crossed, and the
  dry run then put 11 repeaters on the three long nets, after which the
  estimate left one violator, an SRAM pin. The clock repeaters, run with a
  0.30 ns limit on the same database, still placed theirs in the gaps.
- 806ce37 (rev B): a third pass and the near-limit split of rev A's ECO.
- 7ecd04c: SRAM outputs within 5% of their 27.56 fF limit are buffered at
  the pin as well. R39's ``u_smooth_ram`` ``dout1[1]`` read 27.81 fF at ss on
  the ECO's own SPEF, and ``report_check_types -verbose`` marks it violated,
  but ``-violators`` leaves it out (an excess of 0.25 fF, under the timer's
  comparison tolerance), so the ECO counted no capacitance pin. On R39's
  third-pass database the check names that one net (three at 80%), and a
  views folder without a limit stops it.
- 950091e: R41's first pass (below) stopped in the half-way repeaters: the
  log's last lines put the same 24 far loads on one new buffer after
  another (``eco_repeat_2463_net`` to ``eco_repeat_2465``, ``2464_net`` to
  ``2466``), each half way to the loads' centroid, and the bound stopped it
  after 2,466 buffers; loads spread round their centroid stay as far from a
  buffer placed there as they were from the driver. The far loads are now
  grouped (the farthest left seeds a group of those within 150
  um), each group gets its own buffer, a half-way point within 20 um of the
  driver gives way to the group's centroid, and each net is judged at most
  8 times. On R41's routed database that put 103 repeaters on 72 nets at
  once, and the estimate took the pins over a limit from 659 to 211. R39's
  third pass ran the first form (950073e), which ended on its three long
  nets after 11 repeaters.

R39: the changed ECO on R37's first pass
----------------------------------------

R39 took R37's ``eco.odb`` (R35's route stage at 9636516 and R37's first
pass at f71acd5) and ran the second pass at 75e1f0e, the third at 950073e,
then finishing, views, own checks and the whole sign-off at 950073e. The
clone's Makefile had empty rules for ``route.odb``, ``eco.odb`` and, for the
third pass, ``eco2.odb`` (not committed), and its floorplan scripts were
those of 75e1f0e, because the placement is R35's (the new rule of
``check_floorplan`` fails on it, as it must). Six threads.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at ss (ns)
     - hold at ff (ns)
     - slew / capacitance pins (ss and ff)
     - cells
   * - start: R37's first pass, extracted
     - -0.085
     - +0.077
     - 87 / 15
     - n/a
   * - second pass, extracted (R37's second pass: -0.292, 29 / 1)
     - +0.235
     - +0.077
     - 15 / 2
     - 7 added, 29 resized; 108 nets routed again
   * - third pass, extracted
     - +0.241
     - +0.075
     - 0 / 0
     - 12 added, 1 resized; 9 nets routed again

In the second pass the reset step put ``u_hrst_pix``'s two pins on
``eco2_reset_hresetn`` at the port (``pix_rst_n`` has no delay cell and was
left as it was), the two stray diodes moved beside their drivers, and the
upsizing left 2 of 3 drivers to the split, which added 4 buffers on 3 nets.
In the third pass the long-net step put 11 repeaters on three nets
(``net3464``, ``u_line_delay.write_data[0][108]`` and ``net3595``); the
farthest moved 121.5 um in legalization, and the next round estimated its
nets again.

Finishing found 44 router markers on the ECO's database (none new to
patch); the own checks passed: floorplan and its six broken copies, bands
after the tree, crossings, four-state, scan shift through the final netlist
(8 chains), and the clock check (pix_clk skew 0.498 ns and insertion 3.367
ns, hclk 0.688 and 2.722 ns at ss; 4,267 clock-net pins, none over 0.5 ns,
the worst 0.434 ns; 47 hold buffers, 0.17% of the cell area), each broken
copy failing.

The whole sign-off (``make signoff`` in the clone, ``--record``) read
**SIGNOFF FAIL with 22 groups passed**, and both failed groups failed only
on their pending rows, under which nothing failed any more (removed since,
so the same run now reads open on the rest):

- slack: 42 items pass; setup +0.2409 ns at ss (``hwdata[27]`` to
  ``cfg_regs[42]_reg``), hold +0.0718 ns at ff, recovery +0.472 ns (the
  worst is now ``pix_rst_n`` into ``u_prst_h``).
- clocks: clock pins at tt 130.11 ps at most (``cfg_regs[13]_reg``), 0 of
  3,281 over 150 ps; port skew hclk 0.592 ns against 0.6 at ss (R37: 0.587),
  pix_clk 0.188 ns.
- electrical: no slew pin over at any corner; one capacitance pin,
  ``u_smooth_ram`` ``dout1[1]`` at 27.81 fF against 27.56 fF at ss, which the
  third pass's own extraction read under the limit.
- routing: 6 met4 spacing markers, antenna 7 nets at SRAM inputs, DRC 5
  ``m4.2``, all at the places R37 had them (R35's route stage): the phasor
  RAMs' west pins below, and pins that the ECO's antenna rounds leave out.
- LVS 167 of 167, IR drop 0.104 / 0.116%, power 73.42 mW, equivalence,
  gate-level simulation, bench, coverage and mutants pass.

With the two rows removed from ``signoff/pending``, the whole sign-off ran
again on a copy of the same database (``signoff run signoff/flc.toml -j 2``
into a folder of its own, 47 min 53 s): **SIGNOFF OPEN, 25 groups passed**;
open routing, antenna, drc and electrical, each under its row.

Rev B then started on R39's final database with the three-pass rev B ECO
(806ce37) in the same make. Its first pass put 837 changed nets through the
copy's global route, 15 of them with guides over twice their half-perimeter
plus 200 um and none inside a macro; the run had not ended at this landing.

The phasor RAMs' side pins
--------------------------

The met4 spacing markers at the phasor RAMs' west pins that R37 signed off
with were in the router's own reports of every ECO route
(``eco2_drc.rpt``: ``dout0[24]`` beside ``net3682`` at 49.68, 226.25 um).
The pin ``dout0[24]`` spans y 225.76 to 226.14 um and ``din0[31]`` y 226.44
to 226.82 um; the router reached ``dout0[24]`` with a met4 wire on the met3
track at y 226.10 um (225.95 to 226.25 um), which overhangs the pin by 0.11
um and stands 0.19 um from the next pin. On the row grid every side pin of
both phasor RAMs has its centre 0.15 um below a met3 track (offset 530 nm
of the 680 nm pitch; the line RAMs' 19 side pins each the same). A move by
whole rows cannot change that, since a row is four tracks.

The pin access probe (``scripts/pin_access_probe.tcl``) on R35's
``route_global.odb``, one thread each, with a new ``PROBE_SHIFT_Y`` that
moves both RAMs after the cut:

.. list-table::
   :header-rows: 1

   * - probe
     - as placed
     - both RAMs 0.15 um up
   * - first route, 8 rounds
     - 137 (130 NS Metal, 7 met4 spacing)
     - 104 (NS Metal only)
   * - patches, neighbours cleared
     - 130 patches, 7 nets cleared
     - 104 patches, 0 nets cleared
   * - second route
     - 8 (7 NS Metal, 1 spacing)
     - 0
   * - checker afresh on the patched database
     - 7 (6 NS Metal, 1 spacing)
     - 0

So the floorplan (967e3df) now moves each phasor RAM off the row grid by
the least shift that puts its side pins' centres on the met3 tracks:
u_smooth_ram 0.15 um up (its top edge keeps 2.21 um below its route cell's
boundary, within the 1.5 to 2.72 um rule) and u_raw_ram 0.53 um down (its
top stays in line with slot A). The floorplan's macro check and
``check_floorplan`` hold them to it; ``check_floorplan`` on R35's placement
fails with "side pins stand [530] nm off the met3 tracks" for both RAMs.
The middle band loses one row's length beside each RAM (410,929 against
412,021 um2 of free rows).

R38 and R41: clean runs
-----------------------

R38 started at the session's start from a clean clone of 1393f98 (``make
route``, eight threads): 36,716 cells synthesized (36,708 standard cells,
228,310 um2), bands after placement 34.8 / 62.3 / 28.0%, and after the tree
setup +0.122 ns and hold +0.249 ns at ss, +0.054 ns at ff, 31 hold buffers
(0.11%). It was stopped 25 minutes into its route stage for the floorplan
change.

R41 started from a clean clone of 967e3df (``make route``, eight threads):
the same netlist; after placement worst setup +0.900 ns, bands 35.3 / 62.2 /
27.7% (``check_floorplan`` passes: 62.3% middle); after the tree setup
+0.517 ns at ss, hold +0.283 ns at ss and +0.054 ns at ff, 29 hold buffers
(0.11%); global route with no overflow, repaired to +0.054 ns at ss. Its
first detailed route ended at 119 markers after 25 rounds (R35's at 156).
The route stage ended after 2 h 44 min with 474 markers, every one NS Metal
on met4 at the phasor RAMs' side pins, which the ECO's pin edge patches are
made for; R35's ended at 597, among them 14 met4 and 4 met3 spacing markers
and 2 met3 shorts. On its own extraction: setup +0.154 ns and hold +0.222 ns
at ss, setup +2.584 ns and hold +0.065 ns at ff (R35: +0.003 ns and
-0.018 ns). Its ``make signoff`` then began at 7ecd04c and stopped in the
first ECO pass on the repeaters' bound (above); it began again at 950091e
(the ECO's three passes, finishing, own checks and both sign-offs) and was
running at this landing.

Sign-off's clock-net transition, tried again
--------------------------------------------

The ``check_clocks:slew`` row (a 'tool:' row) was tried again with signoff
1.6d: ``signoff run signoff/flc.toml --only electrical`` on R35's final
database into a folder of its own (six minutes on one core). Every slew
item passed with no pin over, the worst listed a macro pin at 0.31 ns at ss,
while ``clkbuf_4_8__f_hclk/A`` stands at 1.052 ns at ss on the same
database by the own check. The row stays.

CI
--

``.ci/run`` on a clean clone of 967e3df with an empty HOME and
``NUM_THREADS=1`` passed in 30 min 57 s, beside R39 and R41.
