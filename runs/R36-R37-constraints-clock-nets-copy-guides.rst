R36 to R37: constraints on extracted parasitics, clock-net transition, clock repeaters and copy guides in the ECO
=================================================================================================================

This session took R35's route stage, which ended after the last record, on
through the ECO in three runs from the same routed database: R35 itself at
1aabecc; R36 at d991fd0, which adds buffers on the slow clock nets that a
new own check found, stopped after its first pass; and R37 at f71acd5,
which also takes the ECO's guides from a copy without signal wires. Beside
them, rev B's second pass on R35's trial was signed off by hand. Runs are
named by the commit of their clone; all three reused R35's stage databases
up to ``route.odb``, whose route stage ran at 9636516. Its one later change,
the blockage lift as a procedure (ed02a8a), moved code and not behaviour.

R35's route stage at its end
----------------------------

The fourth start's route stage wrote ``route.odb`` after three antenna
rounds. Its last detailed route stopped at 597 markers, 577 of them NS Metal
on met4 at the SRAM pin edges, 14 met4 and 4 met3 spacing and 2 met3 shorts
at the smoothed RAM's pin driver nets; R34's route stage ended at the same
count, and the ECO's pin edge patches are made for these. On the route
stage's own extraction: setup +0.003 ns at ss, hold -0.018 ns at ff, 460 slew
and 124 capacitance pins.

The ECO's constraints
---------------------

The ECO that R35's make began as the last session ended (and that ended
with it) read setup -1.042 ns at ss on the routed database, where the route
stage had read +0.003 ns on the same SPEF. The path was
``hresetn`` into ``u_hrst_pix.stages[1]_reg``: the SDC refers the AHB
inputs to the hclk register nearest the mean clock arrival
(``at_mean_arrival`` of the sign-off's ``sdc.tcl``), which is measured when
the SDC is read, and the ECO read the SDC ahead of the SPEF. With pin loads
alone it took ``cfg_regs[11]_reg``, whose leaf stands at the south edge and
reads 3.17 ns at ss on the SPEF, against a mean near 2.1 ns. A probe that read
the SPEF, then the SDC, then the SPEF again took ``u_cdc_config.held[49]_reg``
and read +0.003 ns, as the route stage did. Sign-off extracts first and reads
the SDC on those parasitics.

So the ECO, rev B, finishing (and the ``final.sdc`` that it writes), the
hand-off SDC and the timing views now read the constraints on the SPEF of
their source, through one procedure (``flow/parasitics.tcl``, 1aabecc).
R35's ECO ran again with it and read +0.003 ns at ss on its routed
database. The port budgets themselves did not change.

Clock-net transition
--------------------

The specification limits clock nets to 0.5 ns of transition in both
revisions. The SDC sets it (``set_max_transition 0.5 -clock_path``), but on
R35's routed database ``report_check_types`` judged the input of the hclk
leaf ``clkbuf_4_8__f_hclk``, at 1.10 ns at ss, against the 1.5 ns data limit.
So neither the ECO's repair nor the electrical check had seen the clock nets,
and the README's targets table had no figure for them. ``check_clocks`` now
measures every pin of the clock nets, from each port through buffers,
inverters and gates, and fails over 0.5 ns (17a88fb); a copy with the
pix_clk port buffer as a clkbuf_1 fails it (exit 1, 4.225 ns at
``clkbuf_0_pix_clk_regs/A`` on placement estimates).

=================================================  ==========  ===========  ===================================================
database                                           pins        over 0.5 ns  worst
=================================================  ==========  ===========  ===================================================
R34 final (rev A's last sign-off), final SPEF      4,098       46           0.807 ns, a pix_clk delay stage's input
R35 route stage, route SPEF                        4,257       27           1.102 ns, ``clkbuf_4_8__f_hclk/A``
=================================================  ==========  ===========  ===================================================

On R34 the 46 were upper pix_clk stages driving wide regions (0.52 to
0.66 ns) and three delay stages (up to 0.807 ns). R35's tree splits those
stages, and what is left are two nets through gaps of the lower macro row:
``clknet_2_2_0_hclk`` (below) and ``south_gap2_clock``, from the top of gap 2
to two delay stages at the south edge, 0.63 ns at the delay stages and the
20 antenna diodes on the net.

On the same route-stage database ``check_clocks`` read pix_clk at
2.594 to 3.177 ns at ss (skew 0.583 ns, insertion 3.177 ns), inside the
specification's 0.7 and 3.5 ns for the first time; R34's final read 0.804
and 3.638 ns. hclk read 1.846 to 3.030 ns, a skew of 1.184 ns (R34: 0.454 ns).

The hclk leaves at the south edge
---------------------------------

Sixteen hclk flops (``u_ahb_regs.data_*`` and ``cfg_regs[*]``) stand at the
south edge near the AHB pins. The tree stage moves a leaf driver more than
100 um from its flops to their median, which put ``clkbuf_4_8__f_hclk`` and
``clkbuf_4_10__f_hclk`` at the south edge, 763 and 659 um from where the
tree builder had them, while their driver ``clkbuf_2_2_0_hclk`` stayed in
the middle band. Routed, that net loads 0.55 pF, takes 1.21 ns at ss and
reaches the two leaves at 1.10 ns of transition. R34 had the same two
leaves at the south edge, 240 um apart under a driver at x 904 um; R35's are
525 um apart under a driver at x 1131 um.

A change at the tree stage was tried first, on R35's placement in a scratch
build: the south band's gap buffers (a clkbuf_16 at the top of the nearest
gap, fed beside a buffer two levels up) also for leaf drivers moved into the
south band, fed one level lower where two levels up is the hclk port buffer
at the south edge. Judged on a global route of the tree (the route stage's
resources, parasitics from the guides, no derates): hclk skew 0.841 ns
against 0.866 ns for R35's own tree, and the hclk trunk, now with the two gap
buffers' feeds beside ``clkbuf_0_hclk``, grew from 0.184 to 0.552 pF of wire.
The same global-route estimate read R35's two leaf nets at 0.71 to 0.77 ns,
where the routed database reads 0.33 ns, so it cannot judge these long nets
either way; with no gain shown the change was not landed.

Clock repeaters in the ECO
--------------------------

The ECO now measures the clock nets on the SPEF that it reads and gives
each net with a load over 0.45 ns (10% inside the limit) a clkbuf_16 half
way along, taking the loads more than 300 um from the driver and the
antenna diodes among them; where a macro row lies between, the buffer goes
into the gap that the route takes, at the row's mid-height (d991fd0). On
R35's routed database it found four nets: both clock trunks (0.499 ns for
pix_clk, 0.466 ns for hclk), ``clknet_2_2_0_hclk`` (1.102 ns, a buffer in gap 1
for the two south leaves) and ``south_gap2_clock`` (0.631 ns, a buffer in
gap 2). R36 runs the ECO with it from R35's routed database.

The npc fill in the GDS
-----------------------

R33, R34 and rev B's trials carried one ``npc.2`` at (683.18, 553.26) um,
whose cause was not found. Read on R34's final GDS, it is a 0.16 um notch in
the nitride poly cut where an ``o21ai_0`` abuts an ``and2_0``; it is the
only npc spacing under 0.27 um among 238,971 npc shapes. The kit's rule asks
for such gaps to be merged. ``flow/def2gds.py`` now closes the flattened npc
by half the spacing and draws what that adds in the top cell (dea7dfc). On
R34's GDS that is one shape of 0.0576 um2, and ``signoff run --only drc``
on it read the 11 ``m4.2`` alone, with no ``npc.2`` and nothing new. R35
had no such gap, and R37's finishing found nothing to fill.

Rev B's second pass, signed off
-------------------------------

Rev B's second pass (8692ddc) on R35's trial, which was in its antenna rounds
at the last landing, finished (88 minutes on five threads). Checked and
signed off by hand at 1aabecc (``check_eco``, ``check_clocks``,
``signoff run signoff/flc_revb.toml -j 4 --record``):

- ``check_eco``: 200 added, 304 resized, 195 moved (0.48% of rev A's cells), no
  flop changed, hold buffers 0.25%, every broken copy fails.
- ``check_clocks``: rev A's frozen tree, pix_clk 0.782 / 3.630 ns at ss.
- Sign-off: SIGNOFF FAIL, 23 groups passed. LVS 172 of 172: the first pass's
  three-net met1 short is gone, and the pending row that named it failed as
  stale and is removed. Setup -0.0045 ns at ss on one endpoint
  (``u_demod.job_slot[2]_reg`` to ``u_demod.g_lane[0].partial_high[17]_reg``),
  where the first pass read +0.058 ns; hold +0.060 ns at ff. Open: 65 slew pins
  over 1.0 ns at ss (444 after the first pass; worst 1.52 ns at the input of
  the second pass's own far-load buffer ``revb2_split_4``) and 45 capacitance
  pins (rev A's phasor RAM read data pins); 7 met4 spacing markers; 8
  antenna nets at SRAM inputs; DRC 7 m4.2 and the npc.2.

R35's ECO and sign-off
----------------------

R35's ECO ran at 1aabecc from its routed database, with ten threads: the
first pass in 49 minutes, the second in 38, then finishing, the views, the
own checks and the whole sign-off by hand (its make was stopped when the
check of the bands after the tree asked for the route stage again: a
sub-make does not inherit ``-o``, and the route stage's inputs differ from
9636516 by the blockage lift's move into a procedure; the clone's Makefile
then got an empty rule for ``route.odb``, not committed).

- First pass: 1,014 markers in its last touch-up report, setup -0.816 ns at
  ss on one endpoint (``u_freq_tracker.x[20]_reg``), 61 slew and 10
  capacitance pins. Second pass: 713 markers, setup +0.184 ns, hold
  +0.075 ns, 0 slew and 1 capacitance pin. Both passes' incremental global
  routes left guides deep inside a macro on 15 and 17 nets (R34's second
  pass: 2).
- Own checks: floorplan (bands 34.8 / 62.3 / 28.0% placed), bands after the
  tree, crossings, four-state and scan shift (chains 446 x3, 445 x4, 163)
  pass. ``check_clocks`` (the new version, run on R35's final database):
  pix_clk 2.613 to 3.206 ns at ss, skew 0.594 ns and insertion 3.206 ns,
  both met; hclk 1.852 to 2.878 ns, skew 1.027 ns, failed; 30 of 4,257
  clock-net pins over 0.5 ns (worst 1.052 ns at ``clkbuf_4_8__f_hclk/A``);
  hold buffers 0.17%.
- Sign-off (``signoff run signoff/flc.toml -j 6 --record``): SIGNOFF FAIL,
  22 groups passed. Setup and hold pass in every mode and corner (42 of 42
  items). The soft windows took the phasor RAMs' read data pins off the
  capacitance list: 1 pin is left (``u_line_a_b0`` ``dout1[6]``, 28.62 fF
  against 27.56 fF), against 42 in R34, and no slew pin. Failed: clocks
  (hclk port skew 0.829 ns against 0.6 ns, 16 of 100 port registers, the
  south-edge flops; 6 clock pins at 160 ps at tt, ``u_ahb_regs.irq_status``)
  and LVS (103 wires touching the line RAMs' and the raw RAM's inner met1,
  and one short). Open: routing, 147 shorts on six nets, 111 of them into
  the macros (``net3590``, ``net3751``, ``write_data[0][109]`` at
  ``u_line_b_b1``, ``ram_csb`` and ``raw_dout[31]`` at the raw RAM,
  ``net4574`` at ``u_line_b_b0``), and 33 spacing markers; DRC 108
  ``m1.2``, 5 ``m2.2``, 5 ``m3.2`` at the same places and 12 ``m4.2`` at the
  phasor RAMs' west pins, no ``npc.2``; antennas 2 nets at the smoothed
  RAM's ``addr0[3]`` and ``addr0[4]``.

So the shorts and the LVS faults come from the ECO's global route: the
nets whose guides run inside a macro are the ones that short. Rev B had
met this in R33 (27 nets, 688 shorts) and routes its changed nets on guides
from a copy without signal wires. Rev A's ECO now does the same
(f71acd5, ``flow/copy_guides.tcl`` shared by both).

R36 and R37
-----------

R36 (d991fd0, eight threads) ran the ECO with the clock repeaters from
R35's routed database. Its first pass placed the four buffers, and its
incremental global route put 17 nets' guides inside a macro; its last
touch-up report held 1,988 markers, 1,336 of them shorts, and setup read
-0.680 ns at ss after extraction. On such a route the clock figures say
nothing about the repeaters, so R36 was stopped there.

R37 (f71acd5, ten threads) ran the ECO again from R35's routed database
with the clock repeaters, the guides from a copy without signal wires, the
npc fill in the GDS and the constraints on the SPEF, then finishing, the
views, the own checks and the whole sign-off through ``make signoff`` (the
clone's Makefile held the empty rule for ``route.odb``).

- ECO: the four clock repeaters as in R36; no net's guides inside a macro in
  either pass (R35: 15 and 17). First pass: detailed route 88 violations
  (R35's 259), 442 markers in the last touch-up report, 423 of them NS Metal
  that the patches take, no short; setup -0.146 ns at ss, 87 slew and 15
  capacitance pins. Second pass: 64 markers, setup -0.292 ns at ss (its
  repair had read +0.239 ns on estimates), hold +0.077 ns, 29 slew and 1
  capacitance pin. Finishing read 42 router markers on the final database;
  the npc fill found nothing to fill.
- Own checks: floorplan, bands after the tree, crossings, four-state and
  scan shift pass. ``check_clocks`` passes for the first time on a routed
  rev A database: pix_clk 2.871 to 3.372 ns at ss (skew 0.501 ns,
  insertion 3.372 ns), hclk 2.033 to 2.719 ns (0.686 / 2.719 ns), no
  clock-net pin over 0.5 ns (worst 0.435 ns, a delay stage and its antenna
  diodes), hold buffers 0.17%; its three broken copies fail.
- Sign-off (``--record``): SIGNOFF FAIL, 22 groups passed. LVS 167 of 167
  and every setup and hold item pass; the port skew items pass (hclk
  0.587 ns against 0.6 ns at ss, R35 0.829 ns). Failed: slack, on one
  recovery path, and clocks, on 6 clock pins over 150 ps at tt (worst
  ``u_ahb_regs.irq_enable[0]_reg`` at 155.67 ps; R34 had none). Open:
  routing, 6 met4 spacing markers at the phasor RAMs' west pins (no short);
  DRC, 5 ``m4.2`` there; antennas, 6 nets at SRAM inputs (the smoothed
  RAM's ``addr0[3]`` and ``addr0[4]``, three data inputs of the phasor
  RAMs, the clock input net of ``u_line_a_b2``'s ``clk0``); electrical, 29
  slew pins at ss, the worst 3.834 ns on ``net4129`` (a scan-enable branch
  from a buf_12 in the middle band to 24 loads as far as the south edge,
  1,212 um half-perimeter; R35's guides had run it inside ``u_line_b_b1``),
  and one capacitance pin (``u_line_delay.write_data[0][105]_reg/Q``,
  437.7 fF against 341.5 fF). Power 73.44 mW at tt.

The recovery path, from sign-off's report at ss::

  hclk_port_buffer4496/X      0.3664
  eco_clock_repeater_1/X      0.7716   (the trunk repeater)
  clkbuf_0_hclk/X             1.3615
  cfg_regs[3]_reg/CLK         2.2425   (the reference register, mean hclk arrival)
  input external delay       13.2425
  hold4497/X (dlygate4sd3_1) 14.5440
  input12/X (clkbuf_16)      14.9910   14 loads, 346.7 fF
  u_hrst_pix.stages[1]_reg/RESET_B   15.4176, slew 0.917 ns, 0.427 ns on the wire
  required (max_delay 15 + recovery)  15.1254   slack -0.2922

On R35's routed database the same port's buffer was a buf_8 that drove 13
loads and 286 fF and reached ``u_hrst_pix`` with 0.09 ns on the wire. In R37
an ECO pass resized it to a clkbuf_16 (which pass was not read), so the net
lost its wires and was routed again on guides from the copy, longer; and the
hclk mean arrival moved from 2.049 ns (R35's sign-off) to 2.133 ns with the
trunk repeater. The second pass's repair read +0.239 ns here on estimates;
only the extraction after its route saw the cost, with no pass after it.

Not run or not checked
----------------------

- The clock repeaters are judged on the SPEF of their pass only. Whether they
  land in the gaps without pushing other cells, and what they do to hold,
  shows only in the ECO's own figures and the extraction after its route.
- ``check_clocks``'s transition item reads the worst of both corners, rise and
  fall, with the SDC's derates; it was not compared with a sign-off figure,
  since sign-off has none for clock nets.
- Whether the timer ignores a clock-path transition limit for every propagated
  clock, or only in this setup, was not traced in its source.
- Rev B was not run on R35's final database: two passes take about three
  hours, more than the session had left beside R37.
- The ``m4.2`` markers at the phasor RAMs' west pins were read on R34's
  layout at (49.46, 951.27) um: a via3 landing of one net and the pin edge
  patch of the next pin's net, 0.145 um apart in x and 0.255 um in y, 0.293 um
  corner to corner against 0.3 um, a spacing that the router's own checker
  does not flag. No fix was tried.
