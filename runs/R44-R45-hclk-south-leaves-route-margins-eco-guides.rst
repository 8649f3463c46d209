R44 and R45: the hclk leaves on the south edge, repair margins at global route, and the ECO's detoured guides
==============================================================================================================

This session laid out the RTL with the row and reset mends again, now with
the tree stage that keeps every flop on its clock gate (d82a1de), and took
three more faults of R43's layout to their causes: the hclk leaves that the
tree's far-sink move takes to the south edge, the electrical misses that the
route stage left for the ECO, and the changed nets that the ECO routed round
the die. Every run below is a clean clone of the repository on this machine.
R43's databases, still on the machine, served as the probes' inputs.

The hclk leaves on the south edge
---------------------------------

R43's routed database read an hclk skew of 1.003 ns at ss on its own SPEF
(``scripts/check_clocks.py``; u_cdc_config.held[3] at 1.661 ns, cfg_regs[10]
at 2.664 ns), before any ECO. The tree (``hclk_tree`` probe on R43's
``route.odb``) showed two leaves, ``clknet_4_8__leaf_hclk`` and
``clknet_4_9__leaf_hclk``, with their drivers at y 24 um among the AHB
registers of the south edge and fed from ``clkbuf_2_2_0_hclk`` at (1207,
542) um in the middle band: 0.77 ns of slew at their inputs. The tree
stage's log names the cause:

.. code-block:: text

   CTS clkbuf_4_8__f_hclk moved 789 um to the median of its 10 flops
   CTS clkbuf_4_9__f_hclk moved 535 um to the median of its 7 flops

The far-sink move comes after the south band branches, which feed the south
band's leaves from a buffer at the upper end of a gap; these two leaves were
in the middle band when the branches were built. 7109738 feeds each leaf
driver that the move takes into the south band from a clkbuf_16 at the
upper end of the nearest gap, driven from the net one level above its old
feed, and moves the tree builder's dummy loads on the leaf with its driver.
On R43's placed database (the same as R44's, byte for byte) the hclk skew on
placement estimates went from 0.553 to 0.258 ns at ss and pix_clk stayed at
0.394 ns.

On the routed databases the hclk skew at ss, by the same check on the route
stage's SPEF, was 1.003 ns in R43, 0.761 ns in R44 and 0.692 ns in R45. The
two new feed nets are longer than their ends suggest (R44: 0.308 and
0.285 pF for about 680 um between the gap's upper end and the leaf driver),
and ``clkbuf_0_hclk`` drives six loads instead of four (R44: a 0.781 ns
stage at ss where R43's took 0.528 ns), so the south leaves are still the
latest.

Repair margins at global route
------------------------------

R43's route stage repaired slew and capacitance once, at the limits, on
global-route estimates; its routed database held 549 slew and 139
capacitance pins over the limits on its SPEF, and the ECO's first pass put
140 repeaters and 66 SRAM output buffers on them, 135 of which
legalization moved over 20 um. fb5a136 runs ``repair_design`` in both
repair rounds at global route with the ECO's 20% slew and capacitance
margins. R44 (7109738, the tree mend alone) and R45 (fb5a136, with it)
started from the same placed database, seven threads each, side by side:

.. list-table::
   :header-rows: 1

   * - route stage
     - R44 (margins off)
     - R45 (20% margins)
   * - setup at ss after the repair rounds (estimates)
     - +0.074 ns
     - -0.181 ns
   * - setup after antenna repair (estimates)
     - -0.051 ns
     - -0.181 ns
   * - router markers after detailed route
     - 476
     - 481
   * - setup at ss, extracted
     - -0.272 ns (TNS -0.903)
     - -0.112 ns (TNS -0.729)
   * - hold at ff, extracted
     - +0.043 ns
     - +0.058 ns
   * - slew / capacitance pins over, extracted (the ECO's first report)
     - 598 / 135
     - 123 / 76
   * - the ECO's first repair: SRAM output buffers, repeaters on long nets
     - 63, 158 on 87 nets
     - 65, 30 on 18 nets

The route stage took 1 h 40 min in R44 and 2 h 22 min in R45, beside each
other and beside the probes below. R44's route log was
overwritten when its ECO was restarted on 411bca9 (the make stamp of the
route stage includes ``flow/routing.tcl``, which gained procedures that only
the ECO calls); the figures above were read from it while R44 ran. R44 was
stopped in its first ECO pass, so that R45 had the cores.

The ECO's detoured guides
-------------------------

R43's third pass routed ``eco3_repeat_3``'s input net (net3957, four pins
within 85 by 406 um at the south end of gap 1) at 0.936 pF, and sign-off
read 9.375 ns of slew at its load. Its guides, from the copy's global route
(``eco3.guide``), run along the south edge to the west edge, up to y 1,187
um, along the top and back: the copy allows congestion, and where a gap
overflows it sends a net round the die. The same happened to net4590 in the
second pass, and a probe of the three passes' global databases counted 35,
20 and 3 changed nets whose guides reach over 150 um beyond their pins'
box.

411bca9 gives such a net guides over a box round its pins, widened by one
or three routing cells, the first whose free cells join the pins, with no
guide inside a macro. A first version widened up to 31 cells, for nets
across a macro row; rerouting R43's second pass from its global database
with it held the router at 94 markers in its 14th round for over 25
minutes, and it was stopped. With one or three cells (12 nets mended, 8
kept), the same reroute of R43's second pass read, against R43's own:

.. list-table::
   :header-rows: 1

   * - R43 second pass from ``eco2_global.odb``
     - R43 as run
     - guides mended
   * - setup at ss, extracted
     - -0.743 ns (TNS -3.160)
     - -0.358 ns (TNS -0.358)
   * - slew / capacitance pins over
     - 24 / 1
     - 0 / 0
   * - router markers before the patches
     - 24
     - 86 (80 NS Metal, which the pin edge patches mend)

SRAM inputs over an antenna ratio
---------------------------------

The ECO's antenna rounds left macro pins out, and R43's sign-off read three
SRAM inputs over a ratio (the smoothed RAM's ``addr0[5]`` at 7,889 against
400 on met3, the raw RAM's ``addr1[1]`` and ``csb0``). 411bca9 puts the
diode at the pin, legalised to the nearest free site, and takes it out again
if that lies over 25 um away. On R43's third-pass database the three pins
got diodes within 12.6 um, and the check after the round's route found no
pin over a ratio.

Shorts left by the route (tried, not kept)
------------------------------------------

R43's third pass left two met1 shorts at the south end of gap 1. A round
that took the wires off the shorts' signal nets and routed them again (eight
rounds of the router) was tried on R43's third-pass database after the
antenna round above: the first round (20 minutes on three threads) left one
short, the second two, both between net16 and ``eco2_repeat_37_net`` at
(944.1, 66.1) and (944.1, 69.5) um. It was not kept.

R45 through the ECO and sign-off
--------------------------------

R45's clone took 411bca9 while its route stage ran (only ECO procedures
changed), and its ECO ran on fourteen threads once R44 was stopped; the
route stage's make stamp was brought up to ``flow/routing.tcl``'s new
content by hand and the routed database kept, as for R44. The passes read,
on their own extraction:

.. list-table::
   :header-rows: 1

   * - R45
     - changed nets (guides mended / kept)
     - setup at ss (ns)
     - hold at ff (ns)
     - slew / capacitance pins
     - router markers before the patches
   * - route stage
     - n/a
     - -0.112 (TNS -0.729)
     - +0.058
     - 123 / 76
     - 481
   * - first pass (31.3 min)
     - 457 (9 / 6)
     - -0.092 (TNS -0.323)
     - +0.059
     - 26 / 3
     - 175
   * - second pass (12.5 min)
     - 49 (1 / 3)
     - +0.124
     - +0.059
     - 0 / 0
     - 6
   * - third pass (7.4 min)
     - 11 (0 / 1)
     - +0.007
     - +0.059
     - 0 / 0
     - 2

No pass had a guide more than 14 um inside a macro. The first pass's
antenna rounds put 2 diodes at SRAM inputs and 22 beside standard-cell
inputs, and the next check found none over a ratio. The third pass,
starting from a database with no pin over a limit, still chased the
repair's 0.2 ns setup margin on 11 nets and ended 0.117 ns lower than it
started; a pass that finds nothing over a limit and setup and hold met
could write its source unchanged, which is not in the flow.

Finishing found 49 router markers on the ECO's database (37 met spacing,
12 NS Metal; no patch left to draw). The own checks after finishing: the
floorplan and its six broken copies, the band bars after the tree (north
45.9%, middle 66.4%, south 42.0%), both crossing checks, four-state and
the scan shift through the final netlist (8 chains, 445 x 7 and 165) pass;
the clock check passes skew, insertion and hold buffers (pix_clk 0.551 /
3.345 ns, hclk 0.544 / 2.335 ns at ss; 37 hold buffers, 0.13% of the cell
area) and fails transition, 12 of 4,311 clock-net pins over 0.5 ns, the
worst 0.542 ns at ``u_zone_stats.g_first[17].u_gate.u_cell_buffer0/A``: the
outputs of four clock gates, each driving the two buffers of its branch.

The whole sign-off in ``make signoff`` (``--record``):

.. code-block:: text

   SIGNOFF FAIL flc (not signed off): 18 passed; failed: gatesim, equiv, routing, antenna, power, ir, lvs, electrical; open: rtl, clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

The make's sign-off ran in the clone, where no lock lies beside it, so it
compared no locked limit. Each of the eight failed groups failed only on its
pending row, under which nothing failed any more: equivalence with the synthesized netlist, every
gate-level run, routing with no violation, no antenna net, power 73.48 mW,
IR drop 0.160% (vccd1) and 0.072% (vssd1), LVS with no open or short, and
no pin over a slew or capacitance limit at any corner. Setup +0.0073 ns at
ss and hold +0.0587 ns at ff; the hclk port registers within 0.427 ns of
their mean at ss (R43: 1.0416 ns against 0.6). Open:

- clocks: 10 of 3,280 clock pins over 150 ps at tt in func and shift, the
  worst 156.98 ps at ``u_ahb_regs.data_index[2]_reg/CLK``. All ten are the
  flops of ``clknet_4_8__leaf_hclk``, whose one clkbuf_16 drives flops
  along 516 um of the south edge (x 422 to 938 um); at ss they stand at
  0.237 to 0.241 ns on the final SPEF.
- rtl: 36 of 3,293 registers' next states differ from the RTL. The check's
  points list names ``u_correct.prod[0][2]`` to ``[0][19]`` and
  ``u_correct.prod[1][2]`` to ``[1][19]`` as unmatched and
  ``u_correct.rho[0][0]`` and ``rho[1][0]`` as only in the RTL (the
  synthesized netlist has no flop for ``rho[l][0]`` or ``rho[l][1]``);
  equivalence of the final netlist with the synthesized one and every
  gate-level run pass. R43's sign-off showed the same registers behind its
  15 first_sum flops; R39's, on the RTL before the row and reset mends,
  passed. Read in the RTL, not proven: ``rho`` has no reset; each row start
  loads it with ``rd_width + 2l + 1``, where ZONE_WIDTH is always written
  even, and each step adds 4 or keeps the low two bits of ``rho_step -
  2W``, so ``rho[l][1:0]`` hold one value through a row, which synthesis
  derives without a flop; ``prod``'s next state reads them through
  ``rho_wrap``, and a comparison that takes each register's state as free
  would see it differ. A reset on ``rho``, or ``rho_wrap`` taken from
  ``rd_width`` and the lane, would be the RTL mends to weigh; neither is
  made.

With those eight rows removed (f1fd457), the whole sign-off ran again on the
same database from the working tree, whose locked limits it compared
(``signoff run signoff/flc.toml -j 3`` into a folder of its own, 21 min
beside rev B's first pass):

.. code-block:: text

   SIGNOFF OPEN flc (not signed off): 28 passed; open: rtl, clocks; not applicable: frozen, rebuilt, levels, faults

The lock group passed its 2 items and the record group its 16 against
``runs/signoff.csv``.

R45's hand-off views (``make handoff REVISIONS=reva``, one thread, 2 min 1
s) passed their check: 29 west, 27 east and 107 south pins in the
interface's order, 21 ``vccd1`` and 22 ``vssd1`` straps reaching both
ends, 163 pins in each Liberty view, none differing from the abstract, and
both broken abstracts failed as they must. The ss view puts 0.238 pF on
``pix_in_valid``, the heaviest input (``test_mode`` 0.079 pF next).

Rev B on R45's final database
-----------------------------

``make signoff`` went on to rev B from R45's final database (fourteen
threads), with the same ECO route as rev A's, the detoured-guide mend and
the macro-pin diodes included. Its passes read, on their own extraction
(rev B's limits: 1.0 ns data slew, 60 ps hold uncertainty):

.. list-table::
   :header-rows: 1

   * - rev B on R45
     - cells added / resized, changed nets
     - guides mended / kept
     - setup at ss (ns)
     - hold at ff (ns)
     - slew / capacitance pins
     - router markers before the patches
   * - R45's final database
     - n/a
     - n/a
     - +0.007
     - +0.039
     - 2,947 / 0
     - n/a
   * - first pass (41.7 min)
     - 109 / 232, 710
     - 18 / 18
     - -0.051
     - +0.045
     - 295 / 1
     - 60
   * - second pass (20.7 min)
     - 22 / 28, 98
     - 2 / 11
     - +0.156
     - +0.045
     - 82 / 0
     - 19
   * - third pass (10.1 min)
     - 10 / 7, 25
     - 1 / 5
     - +0.165
     - +0.045
     - 29 / 0
     - 6

No guide lay more than 14 um inside a macro in any pass. Rev B's own count
of changed nets whose guides exceed twice their half-perimeter plus 200 um
(28, 7 and 3) sums the guide boxes' lengths, and the mended nets' strips
over a whole box inflate that sum (``scan_in_buffered_5``: 101,485 um of
strips for a 1,297 um half-perimeter); it is no longer a measure of detour
for those nets.

Rev B's finishing and own checks passed the move, flop, hold-buffer, macro
and grid items (182 cells added, 263 resized, 0 removed, 152 moved, 0.37%
of rev A's; 38 hold buffers, 0.13%) with each broken copy failing, and the
clock check passed skew and insertion (``pix_clk`` 0.563 / 3.358 ns, ``hclk``
0.526 / 2.318 ns at ss; R35's rev B kept R34's tree at 0.782 / 3.630 ns) and
failed transition (12 of 4,311 clock-net pins, worst 0.544 ns, at the same
clock gate). The sign-off in ``make signoff``, in the clone:

.. code-block:: text

   SIGNOFF FAIL flc_revb (not signed off): 22 passed; failed: rtl, routing, antenna, drc, slack, clocks; open: electrical; not applicable: lock, rebuilt, levels, faults, record

Routing, antenna, DRC and slack failed only on pending rows of R35's rev B
under which nothing failed any more: setup +0.1647 ns at ss and hold
+0.0448 ns at ff with 60 ps, no routing violation, no DRC marker, LVS 173
of 173 items, no antenna net, power 73.53 mW, IR drop 0.160% / 0.072%.
Failing or open on the design: 29 pins over the 1.0 ns slew limit at ss
(worst ``revb3_split_1/A`` 1.258 ns, the input net of a far-load buffer of
the third pass), 10 clock pins at up to 154.64 ps at tt (rev A's leaf), and
the RTL comparison's 36 registers, as in rev A.

With those four rows removed (df6bad0), rev B's whole sign-off ran
again on the same database from the working tree, against the locked limits
(``signoff run signoff/flc_revb.toml -j 12`` into a folder of its own,
10 min 28 s):

.. code-block:: text

   SIGNOFF OPEN flc_revb (not signed off): 28 passed; open: rtl, clocks, electrical; not applicable: rebuilt, levels, faults

