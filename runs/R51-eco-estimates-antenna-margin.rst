R51: rev A of the current RTL, the ECO's estimates, and the antenna margin
==========================================================================

The layout of the current RTL (bc401ef) with the antenna check's 98% margin
(f25f347), run again from a clean clone because R50's build folder was lost
with its machine. R50 had missed setup by 88 ps after its third ECO pass.
This run reads that path, mends the ECO's setup repair (f797592), and takes
the layout through the antenna stage, finishing and sign-off.

Route stage
-----------

Clean clone at bb79501, ``make finish NUM_THREADS=12`` from 15:04. It
reproduced R50 figure for figure: synthesis 36,855 cells (36,847 standard
cells and 8 macros, 3,317 flops, 229,204 um2); placement bands 35.4 / 62.5 /
27.2%; route stage from 15:11 to 17:18 (2 h 6 min; R50's took 3 h 44 min
beside CI and another run): global route -15.407 ns at ss before repair,
repair rounds -0.414 / +0.062 / +0.054 ns, +0.009 ns after the antenna
diodes, 500 markers after detailed routing, extracted setup -0.264 ns (TNS
-1.519 ns) at ss and hold +0.074 ns at ff. The detailed route took 50
minutes, and each of the stage's antenna rounds (a whole detailed route
each) about as long.

The path that the ECO did not mend
----------------------------------

Read with ``report_checks`` on the route stage's database and SPEF, and on
the first ECO pass's (scripts outside the repository, one OpenROAD session
each):

- The route stage's worst pix_clk endpoints: u_demod.g_lane[0].partial_low[22]
  -0.08 ns, nco_sin[15] +0.07, u_demod.remainder[2] +0.10 ns; hclk
  cfg_regs[47] -0.19 ns (from hwdata); the reset budget hresetn to
  u_hrst_pix -0.24 ns.
- The first ECO pass (flow of bb79501) read -0.122 ns after its extraction,
  as R50 did, at u_demod.remainder[2]_reg: a path of 31 cells from
  u_demod.raw_dout[14]_reg through the quotient logic, none of which the
  pass had changed. Against the route stage it lost 0.22 ns at one net,
  _63987_/Y (a nand3_1 into a nand2_4): 0.041 pF routed before the pass and
  0.048 pF after, because a pin swap at _63989_ had given the net back to
  the router. The pass's setup repair had taken the design from -0.088 ns
  to +0.297 ns on its estimates with three upsizes, two buffers and two
  pin swaps; the second pass went from -0.122 to +0.222 ns on estimates with
  one upsize and one pin swap, and R50's second pass read -0.107 ns after
  its route. So the repair gained on estimates what the extraction took
  back: a net that a move changes loses its extracted parasitics for a
  placement estimate, which reads low on these routed nets.

Mend (f797592): the ECO's setup repair leaves pin swaps out (they change no
cell and gain only the estimate) and keeps a 0.5 ns margin, above the
largest loss read between a pass's estimates and its extraction (0.42 ns).
The run was stopped in its second pass, the clone pulled to f797592, and
make reran the three passes from the route stage's database (18:05).

ECO passes (f797592), extracted at ss and ff:

======  ==========================  ============  =====================
pass    setup at ss                 hold at ff    slew / cap violators
======  ==========================  ============  =====================
eco     -0.145 ns (TNS -0.145 ns)   +0.083 ns     2 / 0
eco2    +0.222 ns                   +0.083 ns     0 / 0
eco3    +0.251 ns                   +0.085 ns     0 / 0
======  ==========================  ============  =====================

The first pass's repair (14 upsizes, 2 buffers, a clone, then 3 upsizes)
read +0.516 ns on estimates and -0.145 ns after its route, again at
remainder[2], whose _63987_/Y came back at 0.054 pF once the clone had
joined it. The second pass upsized on the extracted path and met it.
A further change was tried on a copy of the route stage's database: each
cell of size 2 or less with over 0.6 ns of delay on the SPEF's worst paths
under the margin took twice its drive ahead of the repair (35 cells, seven
of them on remainder[2]'s path). It was stopped in its first pass's route
once the third pass above had met setup, and was not kept.

Antenna stage and finishing
---------------------------

``scripts/gds_antenna.py`` at its 98% margin on the third pass's stream
listed 46 nets (47 net and metal pairs), worst scan_in_buffered_0 at
u_line_delay.wr_data_b[0]_reg/SCD, 12,741 on met3 against 4,869 (261.7%),
then frame_pairs[0]_reg/SCD 214.4% and net3535 on met4 203.7%. The stage's
first round added 45 buffers and 2 diodes on 46 nets; its second round's
stream listed no net. Setup +0.258 ns at ss, hold +0.086 ns at ff after the
stage. Finishing: 42 router markers on the final database, 80 via boxes of
the phasor RAMs' ring stacks removed over the RAMs' own met4; setup
+0.258 ns at ss, hold +0.086 ns at ff on the final SPEF.

Own checks and sign-off
-----------------------

Own checks in the clone (``make views``, then each check): floorplan,
bands after the tree (north 52.5%, middle 67.1%, south 40.8%), both
crossing checks, four-state, router markers by area, ``make gds-drc`` (0
markers in the eight windows; the injected via3 fails), ``make
gds-antenna`` (88,435 input pins, no net at or over 98%), the scan shift
through the final netlist (451 x2, 450 x5, 165) pass. ``make check-clocks``
fails: hclk skew 0.896 ns at ss (south flops at 2.62 ns, earliest 1.737 ns),
pix_clk 0.513 ns; 4,315 clock-net pins, none over 0.5 ns (worst 0.437 ns);
37 hold buffers, 0.13% of cell area.

Sign-off from the working tree with build linked to this run
(``signoff run signoff/flc.toml -j 8 --record``, 19:36 to 19:58): SIGNOFF
FAIL, 28 groups passed, clocks failed on port_skew/func/ss/hclk 0.756 ns
(at most 0.6; u_ahb_regs.data_read_reg/CLK at 2.633 ns, mean 1.877 ns, 14
of 103 port registers over). Setup +0.258 ns, hold +0.086 ns, 14,655 timed
endpoints, LVS 165 of 165, DRC 3 of 3, 24 gate-level runs, 73.94 mW, IR
drop 0.16%. The row ``flc:clocks`` was then added to ``signoff/pending``.

Cause of the skew: the first pass's hclk south feed left its first buffer
(eco_south_feed_0) in the row at the macros' lower edge (y 29.92 um, the
band's top), so the second and third passes each took the first pass's
feed as a south leaf fed from outside the band and fed it through three
more buffers. On the first pass's database (its SPEF) the own check reads
hclk skew 0.232 ns and passes. Mend 7ab2a88: a net whose driver is an
earlier pass's feed buffer is not a leaf's feed. On the first pass's
database the mended proc finds no leaf to feed and the old one feeds
eco_south_feed_1 again. The first pass is unchanged by it (no feed buffer
exists before it), so the rerun needs the second and third passes, the
antenna stage, finishing and sign-off (about 70 minutes at twelve threads,
then 22 for sign-off); it was not run, for lack of session time.

Rev B of this RTL was not run.
