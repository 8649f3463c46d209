R42 and R43: the row rules and the reset crossings of the mended RTL, laid out afresh
=====================================================================================

This session mended three RTL faults found by directed tests and by reading
the reset crossings, wrote the documents' missing statements, and laid the
mended design out from synthesis. R42 ran the reset mend alone, so that the
flow's later stages were seen early; R43 runs the whole mended RTL. Both are
clean clones on this machine, whose build folders started empty.

RTL mends and their tests
-------------------------

Each test below failed on the RTL at 1c8dc88 and passes on the mend. The
failing lines are the bench's own messages, from a copy of the bench built
with that one test.

.. list-table::
   :header-rows: 1

   * - fault
     - mend
     - test
     - at 1c8dc88
   * - row H-1 of an ended frame cut to the next frame's line length (case A)
     - no sof is accepted until row H-1 of a frame that ended normally has
       started (``rows_due`` in ``flc_pixel_in``); row H-1's slot, length and
       settings are then those of its own frame, and the line store's copies
       of them are gone
     - ``test=errors``, rows of 521 pairs at base + 1,277 and + 1,911
     - ``unexpected output pair 0x7d045e (sof 0 sol 0)`` (pair 522 of row 1),
       1,273 errors
   * - row H-1 overwritten by the next frame's row 1 (case B)
     - the same
     - ``test=errors``, rows of 791 pairs at base + 8,195 and + 12,288
     - the line store's assertion ``slot B written while row H-1 waits to be
       read``; with the assertions taken out, ``791 of 791 pairs differ``
   * - the edge of the rule
     - the same
     - ``test=errors``: a sof at s(H-1) + 2T + 4 is ignored, one at + 5 taken
     - ``unexpected output pair 0xda02a4 (sof 1 sol 1)``, 1,024 errors
   * - frames of more than 2,048 lines lose rows 2,046 and 2,047 and gain a sof
     - the row count stops at 2,046 / 2,047 and keeps the parity; the
       tracker's pair count is a counter of its own
     - ``test=bypass``: frames of 2,050 and 2,100 lines, P 512, T 528
     - ``frame 8 row 2046 did not start at cycle 1120936``, ``row 2047 did
       not start``, ``row 2048 first pair has sof 1 sol 1``
   * - node set of a frame that starts with the last row of a frame ended by
       an error
     - the held set takes 0 at every frame start, ahead of a row start
     - vector case ``held_set`` against the model
     - ``output pair 5632 (row 11)``, data 0x605617 for 0x61e630
   * - configuration capture can load a mix of two words at a fabric reset
     - each domain clears its handshake halves on the other domain's reset
       from a copy that two more stages assert on its own clock
       (``u_hrst_clear_pix``, ``u_prst_clear_h``)
     - reset-crossing check in ``make check-crossings``
     - 16 sources cross into registers that their reset leaves alone

The reported case of 2,050 lines also said that rows 2,048 and 2,049 left one
cycle late. The bench at 1c8dc88 saw them leave on time; the two missing
rows and the false sof were seen.

The reset-crossing check (``scripts/check_reset_crossings.py``) walks each
reset's asynchronous cone through gates and through flops from their reset
or set pins, takes every flop of the other clock domain in it, and follows
its output through gates to register pins. A register that the reset does not
clear fails the check, unless it is a listed synchronizer of the reset or the
source flop carries a written waiver. On 1c8dc88's netlist:

.. code-block:: text

   RESET hresetn crossing: u_cdc_config.ack_reg -> 62 register pins that hresetn does not reset: cfg_new_reg/D, cfg_word[0]_reg/D, ...
   RESET pix_rst_n crossing: u_cdc_status.request_sync_reg -> 22 register pins that pix_rst_n does not reset: irq_reg/D, u_ahb_regs.irq_status[0]_reg/D, ...
   RESET 16 sources cross into registers that their reset leaves alone, 0 waived

and on the mended netlist, 0 with the one waiver (``u_cdc_status.resend_reg``,
whose set can load a status word that is never sent). A written netlist of
the old configuration capture (``tests/cases/reset_crossing``) must fail too.

Synthesis of the mended RTL gives 36,652 cells and 3,280 flops (1c8dc88:
36,716 and 3,281). Taking off the corrector's unused ``frame_end`` input
after R43 started left the synthesized netlist identical to the byte.

Layout runs
-----------

R42 (197ca52, eight threads) reached the routed database in 1 h 27 min
from synthesis: placement and the tree took 8 minutes, the route stage 1 h 19
min, with 476 router markers after detailed routing and, on its extraction,
setup -0.102 ns at ss and hold +0.030 ns at ff. Its first ECO pass stopped at
once:

.. code-block:: text

   [ERROR ODB-0359] Attempt to change the origin of FIRM instance ANTENNA_1856

The far-clock-load moves took a route-stage diode, which stands FIRM, and
only the SRAM output move had set a moved cell PLACED first. 995c23e makes
every such move do so, and R42's ECO ran again from its routed database.

R42's passes read, on their own extraction:

.. list-table::
   :header-rows: 1

   * - R42
     - setup at ss (ns)
     - hold at ff (ns)
     - slew / capacitance pins
   * - route stage
     - -0.102 (TNS -0.247)
     - +0.030
     - 461 / 118
   * - first pass
     - -1.459 (TNS -4.694)
     - -0.058
     - 79 / 7
   * - second pass
     - -0.018 (TNS -0.035)
     - +0.072
     - 10 / 0

The first pass's worst path ran from the smoothed RAM's ``dout1[11]`` through
``wire4557``, a buf_2 of the route stage that the SRAM output repair had moved
191 um from (462.3, 484.2) to the pin at (450.3, 304.6) um. Its one load,
``wire4259``, stands at (545.1, 481.4) um, 272 um away by Manhattan distance,
and the routed net came to 0.525 pF (3.89 ns of transition at ss). The move
had been judged on a placement estimate of that distance. The hold misses
were removal checks of ``hresetn`` at ``cfg_regs`` flops (-0.084 ns), whose
hold buffers are buf_16. The second pass took both back, and R42 was then
stopped, so that R43 had the cores.

R43 (d146d80, with 995c23e for the ECO; seven threads to the routed
database, then fourteen) reached its routed database in 1 h 54 min from
synthesis (route stage 1 h 40 min on seven threads): 475 router markers,
all NS Metal on met4 at the phasor RAMs' side pins, setup -0.224 ns at ss
and hold +0.069 ns at ff on its extraction. Its passes read:

.. list-table::
   :header-rows: 1

   * - R43
     - setup at ss (ns)
     - hold at ff (ns)
     - slew / capacitance pins
   * - route stage
     - -0.224 (TNS -0.338)
     - +0.069
     - 549 / 139
   * - first pass
     - -4.136 (TNS -68.542)
     - +0.075
     - 135 / 12
   * - second pass
     - -0.743 (TNS -3.160)
     - +0.078
     - 24 / 1
   * - third pass
     - -4.668 (TNS -359.501)
     - +0.078
     - 4 / 1

The third pass's figure is that of the ECO's constraints, which leave
``scan_en`` free so that hold repair sees the shift paths: its worst path
runs from ``scan_en`` through ``place3957``, whose net to the pass's own
repeater ``eco3_repeat_3`` came to 0.936 pF, into the ``SCE`` pins of the
input registers. Sign-off holds ``scan_en`` at 0 in ``func`` and times it
at 25 MHz in ``shift``, and read +0.084 ns (below). The first two misses are on ``hclk`` paths from the AHB data inputs at the south edge
to ``cfg_regs`` in the middle band, through the gap between the lower
macros, whose nets each pass changed and routed again:

- first pass: ``net4590`` from ``wire4591`` (buf_16 at 459.1, 19.0 um) to
  three loads at x 913 to 1,417 um, y 631 to 677 um, came to 0.847 pF
  against 0.356 pF on the route stage's SPEF; the nor2_1 behind it took
  6.27 ns.
- second pass: its own repeater ``eco2_repeat_37`` (buf_8) drove 0.963 pF to
  ``eco2_repeat_10``, 4.53 ns.

The ECO routes a changed net on guides from a copy without signal wires
(``flow/copy_guides.tcl``), and on these nets the detailed route came back
two to three times longer than the route stage's. Each pass repairs what the
pass before routed, and adds nets of its own that take the same way.

Sign-off of R43's second pass
-----------------------------

Finishing read the second pass's database in a copy while the third pass
ran (``FINISH_FROM=eco2``, six threads), then the own checks and the whole
sign-off (``signoff run signoff/flc.toml -j 6 --record``, 13 minutes):

.. code-block:: text

   SIGNOFF FAIL flc (not signed off): 16 passed; failed: gatesim, equiv, rtl, power, ir, drc, lvs, slack, clocks; open: routing, antenna, electrical

- **equiv, rtl, gatesim, power, ir**: 15 of 3,280 registers' next states
  differ from the synthesized netlist, all ``u_zone_stats.first_sum`` flops,
  and every run of the final netlist fails (``test=workload``: output pair
  2753 of row 2 reads 0x388554 for 0x389554); power and IR drop need that
  run. Each of the 15 flops sits on another zone's clock gate than in the
  placed database (``first_sum[124]`` from ``g_first[24]`` to ``g_first[14]``).
  The tree stage moved them: its far-sink move takes a flop more than 150 um
  from its leaf's median to the leaf of the same root with the nearest flop,
  and every leaf below a clock gate read the same empty root. R42's tree had
  moved 38 such flops. d82a1de gives each gated leaf its gate as root and
  makes the stage fail when any flop ends on another gate or port than
  before the tree. Run on R43's placed database, the mended stage kept
  every flop on its gate (the far moves stayed between a gate's two
  branches, setup +0.186 ns at ss, hold +0.058 ns at ff after the tree),
  and the old stage with the new check stopped with ``cts: 15 flops on
  another clock gate or port than before the tree``. R39's tree, from an
  earlier placement, passed equivalence, so it had moved none.
- **slack**: -0.743 ns at ss on 5 of 6,864 endpoints (the AHB input paths
  above); hold +0.078 ns at ff.
- **clocks**: ``hclk`` port registers 1.0385 ns from the mean arrival
  against 0.6 ns (``u_ahb_regs.data_index[2]_reg`` at 2.913 ns), 9 clock pins
  over 150 ps at tt (152.97 ps). The own check reads ``hclk`` skew 1.231 ns
  at ss, with that flop 0.32 ns behind every other ``hclk`` sink; ``pix_clk``
  0.550 / 3.311 ns. Not traced.
- **electrical**: 24 slew pins at ss (worst 6.068 ns, behind the 0.963 pF
  net) and 1 capacitance pin.
- **routing, lvs**: one met1 short, ``net16`` with ``net4309`` at (943.23,
  92.65) um, near the AHB inputs. No marker at the phasor RAMs' side pins,
  whose pins now sit on the met3 tracks (967e3df).
- **drc**: no marker; the group failed only because the pending row of R39's
  ``m4.2`` markers had nothing under it, and the row is removed.
- **antenna**: 3 nets at SRAM inputs (R39: 7).
- Passed: crossings (with the clear synchronizers named as gates of the
  handshake synchronizers), bench, coverage, mutants, corners, sdc,
  constrained, exceptions, structure, size, grid, placement, macros,
  parasitics, design, goals. Own checks: floorplan, bands, band and reset
  crossings, four-state and scan shift through 8 chains (445 flops on each
  ``pix_clk`` chain, 165 on ``hclk``) pass; the clock check fails on
  ``hclk`` skew and on 6 clock-net pins over 0.5 ns (worst 0.522 ns).

Sign-off of R43's third pass
----------------------------

``make signoff``'s own order on R43's clone after the third pass
(finishing, views, own checks and ``signoff run signoff/flc.toml -j 12
--record``):

.. code-block:: text

   SIGNOFF FAIL flc (not signed off): 17 passed; failed: gatesim, equiv, rtl, power, ir, drc, lvs, clocks; open: routing, antenna, electrical

- slack passes: setup +0.084 ns at ss, hold +0.078 ns at ff.
- equiv, rtl, gatesim, power and ir fail on the same 15 flops as above.
- clocks: ``hclk`` port skew 1.0416 ns, 9 clock pins at 152.71 ps at tt; the
  own check reads ``hclk`` skew 1.234 ns and 6 clock-net pins over 0.5 ns
  (0.521 ns).
- electrical: 4 slew pins at ss (``eco3_repeat_3/A`` 9.375 ns,
  ``place3951/A`` 2.468 ns), none over capacitance.
- routing and lvs: two met1 shorts by the AHB inputs,
  ``eco2_repeat_20_net`` with ``eco3_repeat_6_net`` at (929.89, 45.05) um and
  ``eco2_repeat_37_net`` with ``net16`` at (943.69, 65.45) um, between nets
  of the second and third passes. The third pass had counted 6 nets whose
  global-route guides lay over the lower line RAMs on met2.
- drc: no marker (the stale pending row only); antenna: the same 3 nets.
- 58 router markers on the final database; 283,977 um2 of cells.

Not done
--------

- Rev A of the mended RTL is not signed off, and rev B has not run on it.
  A layout of the mended tree stage (d82a1de) was not started: its route
  stage alone would have outrun this session.
- The ECO's routes of changed AHB input nets through the gap beside the
  ``hclk`` port, and the ``hclk`` skew, are read above but not mended.
