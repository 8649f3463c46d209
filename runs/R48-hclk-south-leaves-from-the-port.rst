R48: hclk's south-band leaves fed from the port, by ECO on R47's route
======================================================================

R47's one open sign-off item was the hclk port skew (0.916 ns at ss
against 0.6). Its cause lay in the clock feeds to the south band, and the
mend (0e5c50d) is a step of the ECO stage, so R48 reran the ECO passes and
finishing on R47's route database. Synthesis, placement, the tree and the
route stage are R47's (f80bdae), whose content stamps the run kept.

The cause
---------

Read on R47's route database with the route stage's SPEF. The hclk port
and its buffer (``hclk_port_buffer4639``, 450, 16 um) stand on the south
edge, in the band of about 30 um under the lower macro row, and its trunk
climbs gap 0 to the tree's root ``clkbuf_0_hclk`` in the middle band (952,
520 um). 23 of the 165 hclk flops, the AHB interface's configuration
registers among them, stand in the south band on four leaf drivers
(``clkbuf_4_0__f_hclk``, its half, ``clkbuf_4_1__f_hclk``,
``clkbuf_4_10__f_hclk``, x 579 to 1310 um), which the tree stage fed from
the root through a buffer at the top of gaps 0, 1 and 2 (y 481 um). The
clock thus climbed a gap and came down another. The gaps are 19 to 23 um
wide, and their feeds came back from the router about three times as long
as the drop: ``south_gap1_clknet_0_hclk_buffer_clock``, one load 457 um
below its driver, read 0.290 pF and 1,368 ohm on the SPEF and 0.601 ns of
slew at its load. The ECO's slow-clock-net rule then put repeaters in
series on the root's net and on the gap feeds, and on R47's final database
the south flops came 1.773 ns after ``clkbuf_0_hclk``'s output, against
0.539 ns for a middle-band flop.

The mend
--------

``feed_south_leaves_from_port`` (``flow/split_loads.tcl``), called in each
ECO pass before the slow-clock-net repeaters (``flow/eco.tcl``): each leaf
driver of hclk's tree that stands in the south band and is fed from outside
it is fed instead from the port buffer's trunk, through three clkbuf_16
along the band, the first beside the port buffer and two at the leaves'
centre (872, 23 um). A feed net left with only diodes goes, with its diodes
and its driver. The second and third passes find nothing to do.

The number of buffers came from a probe on R47's route database, with the
route stage's SPEF on the unchanged nets and placement estimates on the
changed ones (late arrivals at ss, hclk flops):

.. list-table::
   :header-rows: 1

   * - feed
     - south flops (ns)
     - middle band (ns)
     - skew (ns)
   * - as routed (gap feeds)
     - 2.310 to 2.701
     - 2.023 to 2.209
     - 0.871
   * - one buffer at the leaves' centre
     - 0.857 to 0.907
     - 1.109 to 1.290
     - 0.515
   * - two buffers
     - 1.062 to 1.113
     - 1.109 to 1.290
     - 0.329
   * - three buffers
     - 1.268 to 1.318
     - 1.109 to 1.290
     - 0.315

The middle band reads lower on estimates than on the SPEF, and the trunk
up gap 0, which only the middle band follows, is routed again in the pass;
three buffers were chosen to allow for that. Routed, the south flops came
out later than the middle band (below), so two might have balanced closer;
that was not run.

The run
-------

A clean clone at 0e5c50d on this machine, its build folder a copy of R47's,
``make finish NUM_THREADS=8`` (01:53 to 03:23). Only the ECO stage's
inputs had changed, so make reran the three ECO passes and finishing. The
first pass ran beside a rev B ECO on R47's final database (six threads),
which was stopped in its third pass once R48's rev A had closed; its
second pass had read setup -0.194 ns at ss and 59 slew pins.

.. list-table::
   :header-rows: 1

   * - R48
     - changed nets
     - antenna round 1
     - setup at ss (ns)
     - hold at ff (ns)
     - slew / capacitance pins
     - markers in the last route's report
   * - first pass
     - 344
     - 18 gate pins; 15 diodes at standard-cell inputs, 3 at macro pins
     - +0.426
     - +0.086
     - 4 / 1
     - 108
   * - second pass
     - 23
     - 1 gate pin; 1 diode
     - +0.420
     - +0.086
     - 0 / 0
     - 0
   * - third pass
     - 0
     - none
     - +0.420
     - +0.086
     - 0 / 0
     - 0

The first pass fed the four south leaves from the trunk, removed the three
gap buffers with their diodes, and put slow-clock-net repeaters on two
nets (the pix_clk trunk and a pix_clk gap feed), where R47's first pass put
five, three of them on hclk. Finish: 34 router markers on the final
database, all on li1 (29 spacing, 5 NS Metal); setup +0.420 ns at ss, hold
+0.086 ns at ff.

Own checks
----------

From the working tree at 0e5c50d with its build folder linked to R48's:
``make views``, then the floorplan, band, crossing, four-state, clock and
DRC-bin checks and the scan shift on the final netlist, all passing, each
with its broken copies failing as they must. The bands after the tree are
R47's (46.9 / 66.0 / 43.6%), since the tree is. Scan chains 446, 446, 446,
445, 445, 445, 445 and 165. ``scripts/check_clocks.py``:

.. code-block:: text

   clock    corner  sinks  min ns  max ns  skew ns
   pix_clk  ss       3133   2.787   3.305    0.518
   pix_clk  ff       3133   1.034   1.246    0.212
   hclk     ss        165   1.560   2.102    0.542
   hclk     ff        165   0.591   0.792    0.201
   hclk ss latest sinks: cfg_regs[0] 2.102, cfg_regs[6] 2.100, cfg_regs[3] 2.096
   clock-net transition: 4199 pins, 0 over 0.5 ns (worst 0.392 ns, clkbuf_0_hclk/A)
   hold buffers 40, 437.9 um2, 0.16% of 280946 um2 standard-cell area
   check_clocks: PASS

R47's final database read hclk 1.608 / 2.733 / 1.124 ns by the same check.

Sign-off of rev A
-----------------

Sign-off of rev A against the locked limits, from the working tree
(``signoff run signoff/flc.toml -j 7 --record``, 24 minutes, beside rev B's
ECO). The first run read SIGNOFF FAIL with 28 groups passed: the clocks
group passed every item and failed only because the pending row for the
hclk port skew had nothing under it. The row was removed and the whole
sign-off run again:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 611 s
   PASS  ir           2 of 2 items passed, 1102 s
   PASS  drc          3 of 3 items passed, 1314 s
   PASS  lvs          161 of 161 items passed, 1363 s
   figures: ... power_mw=73.256 period_ns=13.333 setup_slack_ns=0.42003 hold_slack_ns=0.085295 ...
   SIGNOFF PASS flc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Items of the clocks and ir groups in the run's report:

.. code-block:: text

   port_skew/func/ss_100C_1v60/hclk     0.38473 ns (at most 0.6), cfg_regs[0]_reg/CLK at 2.102, mean 1.717; 0 of 103 port registers over
   port_skew/func/ss_100C_1v60/pix_clk  0.17815 ns (at most 0.5), u_pixel_in.in_data[15]_reg/CLK at 3.108, mean 2.93; 0 of 68 port registers over
   slew/func/tt_025C_1v80               130.07 ps (at most 150), u_zone_stats.first_sum[334]_reg/CLK; 0 of 3283 pins over
   drop/vccd1                           0.16044 % (at most 2), 2.89 mV at u_demod.u_raw_ram.u_macro (248.43, 924.8)
   drop/vssd1                           0.0715 % (at most 2), 1.29 mV at u_smoother.u_smooth_ram.u_macro (248.43, 275.4)

Setup +0.420 ns at ss, hold +0.085 ns at ff, no pin over a slew,
capacitance or fanout limit, no routing violation, no DRC marker, LVS with
no open or short, no antenna net, equivalence, the RTL comparison, the
coverage and mutants groups and all 24 gate-level runs pass; 73.26 mW at tt
on the workload. ``runs/signoff.csv`` holds this run's figures.

Hand-off views of rev A (``make handoff REVISIONS=reva NUM_THREADS=1``,
four minutes): the check read 29 west, 27 east and 107 south pins in the
interface's order, 21 ``vccd1`` and 22 ``vssd1`` straps reaching both
ends, 163 pins in each Liberty view, none differing from the abstract, and
both broken abstracts failed as they must.

Rev B
-----

``make revb NUM_THREADS=7`` in the clone (03:23 to 05:48), then ``make
signoff-revb NUM_THREADS=11 SIGNOFF_FLAGS=--record`` from the working tree
against the locked limits. This is the first layout of d367f1f (no rev B
repeater in a macro row's gap).

.. list-table::
   :header-rows: 1

   * - rev B on R48
     - setup at ss (ns)
     - hold at ff, 60 ps (ns)
     - slew / capacitance pins (1.0 ns)
     - markers in the last route's report
   * - first pass
     - +0.136
     - +0.061
     - 161 / 2
     - 71
   * - second pass
     - -0.052
     - +0.060
     - 35 / 0
     - 2
   * - third pass
     - -0.217
     - +0.061
     - 27 / 0
     - 4

The third pass's own steps on estimates: after its split of far loads
-0.019 ns, after the split of this pass's nets near the slew limit -0.218
ns, after setup repair +0.366 ns; its route of 14 changed nets came back at
-0.217 ns. The worst path (sign-off's setup report, func, ss) runs from
``st_sol_reg`` through ``_37372_`` (nor4_4, 1.125 ns of slew at its output)
and six split buffers in series, two from each pass (``revb_split_32``,
``revb_split_43``, ``revb2_split_5``, ``revb2_split_14``,
``revb3_split_3``, ``revb3_split_9``, 1.23 ns together), to
``u_zone_stats.first_sum[389]_reg``: each pass split the far loads of the
net that the pass before had split, on the same path.

Own checks (``make check-revb``): ``check_eco`` passes (226 cells added,
224 resized, none removed, 122 moved, 0.30% of rev A's; no flop added; hold
buffers 40, 0.15%), each broken copy failing as it must; the clock check
passes (pix_clk 0.516 ns, hclk 0.539 ns of skew at ss; 4,199 clock-net
pins, worst 0.390 ns).

Sign-off: the first run read SIGNOFF FAIL flc_revb, 25 passed, failing
slack (setup -0.21654 ns, 36 of 6,870 endpoints, 5.202 ns in all) and the
routing, lvs and clocks groups only on their pending rows from R46's rev B,
under which nothing failed; electrical was open under its row with R46's
figures. Those three rows were removed, the electrical row was written with
R48's figures and a row added for the setup miss, and the sign-off was run
again (below). Routing reads no short and no violation (R46's rev B, before
d367f1f, had 7 shorts at the south end of gap 1), LVS no open or
short, DRC and antennas clean, hclk port skew 0.3793 ns, tt clock pins
131.46 ps at worst, 73.32 mW; the frozen group finds no change to logic,
tree, ports, pins, outline or met5.

.. code-block:: text

   OPEN  electrical   17 of 19 items passed, 131 s
   OPEN  slack        41 of 42 items passed, 138 s
   PASS  clocks       16 of 16 items passed, 193 s
   PASS  frozen       8 of 8 items passed, 200 s
   PASS  routing      6 of 6 items passed, 458 s
   PASS  lvs          162 of 162 items passed, 1008 s
   PASS  drc          3 of 3 items passed, 1176 s
   figures: ... power_mw=73.317 period_ns=13.333 setup_slack_ns=-0.21654 hold_slack_ns=0.058421 ...
   SIGNOFF OPEN flc_revb (not signed off): 28 passed; open: slack, electrical; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's rev B figures.

Rev B's hand-off views (``make handoff REVISIONS=revb NUM_THREADS=1``,
three minutes, beside the second sign-off): the check read the same pins,
straps and obstructions as rev A's, 163 pins in each Liberty view, none
differing from the abstract, and both broken abstracts failed as they
must.

Weaknesses and what is still open
---------------------------------

- The south flops of hclk come last (2.09 to 2.10 ns against 1.56 ns for
  the earliest, at ss), so the skew is now the south feed's excess rather
  than its lack; the number of buffers was set on estimates.
- The mend is an ECO step, written for hclk alone: the tree stage still
  builds the gap feeds, and the first ECO pass replaces them. pix_clk's
  south leaves keep their gap feeds (pix_clk skew 0.518 ns at ss).
- Rev B misses setup at ss and the data transition at ss on one path: its
  passes stack split buffers on the nets that the pass before split, and
  each pass routes on estimates that its route does not keep (the third
  pass: +0.366 ns on estimates, -0.217 ns routed). Not mended.
- The route stage's antenna rounds still rerun the whole detailed route
  (R47: three hours for the stage); R48 did not rerun it.
- The mutants group's control survivor ``u_gain.finish`` stuck at 1 stays,
  as in R47; ``make model`` still exits 1 (the demonstration's default
  gain).
