Runs
====

One row per run of the flow or of a sign-off group that decided something.
Timing is at ss_100C_1v60; "ideal" means before the clock tree. A record of
each run follows the table.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - R01 trial synthesis, HARMONICS 1 / 2 / 3
     - 20c2757
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 40,041 / 48,967 / 57,585 cells; 274,231 / 319,847 / 364,740 um2
   * - R02 first placement, 4 x 2 array
     - b92d3dd
     - global route
     - 0.000 placed (worst 1.53, ideal); -1.159 at global route
     - 0.00 placed; -140.66 at global route
     - -0.078 (ideal, before repair)
     - 0
     - not run
     - 274,231 um2 synthesized; utilization 34.7% (target 48%)
   * - R03 mutants, first draw
     - 20c2757
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 24 of 30 caught, 18 of 20 in control
   * - R04 mutants after better tests
     - 91b80c4
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30 caught, 18 of 20 in control
   * - R05 clock tree trial on the R02 placement
     - b92d3dd
     - clock tree
     - 0.992
     - 0.00
     - 0.025 (ff)
     - n/a
     - not run
     - 334,805 um2 after repair; pix_clk skew 1.07 ns, insertion 3.76 ns
   * - R06 floorplan at 48%, phasor RAMs turned
     - 2f96e42
     - placement; global route without halos
     - 0.000 placed (worst 0.80, ideal); -5.726 at global route
     - 0.00 placed; -2072.80 at global route
     - -0.191 (ideal, before repair)
     - 22,112
     - not run
     - utilization 47.98%, die 1914.60 x 1196.625 um
   * - R07 clock tree on the 48% placement
     - 2f96e42
     - clock tree
     - -0.255
     - -0.339
     - -0.036 (ff)
     - n/a
     - not run
     - 338,331 um2 after repair; pix_clk skew 1.36 ns, insertion 4.15 ns
   * - R08 outer bands with their own units only
     - 4c1f0e0
     - global route
     - 0.000 placed (worst 0.45, ideal); -5.409 at global route
     - 0.00 placed; -1751.98 at global route
     - +0.082 (ideal, before repair)
     - 8,848
     - not run
     - utilization 47.98%; bands 32.6 / 70.6 / 64.7%
   * - R09 south band and gap windows blocked
     - d006d60
     - global route
     - 0.000 placed (worst 0.17, ideal); -9.478 at global route
     - 0.00 placed; -378.76 at global route
     - -0.015 (ideal, before repair)
     - 4,279
     - not run
     - utilization 47.98%; bands 27.1 / 73.0 / 47.3%
   * - R10 outer bands fenced, tree on the port nets
     - ed5cc26 (without the shared-cone rule)
     - clock tree; routing stopped at global route
     - 0.000 placed (worst 1.34, ideal); +0.985 after the tree
     - 0.00
     - +0.043 (ff)
     - 6,759 placed; 16,883 after the tree
     - not run
     - 275,970 um2 synthesized; bands 48.7 / 74.9 / 67.6%; pix_clk skew 0.437 ns, insertion 3.461 ns
   * - R11 shared cones stay free
     - ed5cc26
     - global route
     - 0.000 placed (worst 1.35, ideal)
     - 0.00
     - -0.072 (ideal, before repair)
     - 5,363
     - not run
     - 199 nets cross the south row
   * - R12 AHB pins spread, router adjustments
     - 0ffaf0d
     - clock tree; global route after the tree
     - 0.000 placed (worst 1.16, ideal); +0.860 after the tree
     - 0.00
     - +0.051 (ff)
     - 6,068 at the old adjustments; 551 at 0.2 / 0.2 / 0 / 0; 1,258 after the tree
     - not run
     - bands 49.9 / 72.6 / 62.8%; pix_clk skew 0.696 ns, insertion 3.500 ns
   * - R13 first full pass, routed and signed off dirty
     - 4d7c40d, 3f5d508
     - GDS and the whole sign-off run
     - -6.137 at ss, extracted (no repair on routed parasitics)
     - -384.6
     - +0.008 (ff, func); -0.587 removal in shift
     - 1,565 after the tree; 6,063 router violations
     - 2,912
     - 325,873 um2 placed; pix_clk skew 1.192 ns, insertion 3.983 ns routed; 259 LVS shorts
   * - R14 placement trials: bands closed, re-placement no longer skipped
     - 19d4350
     - global route at placement
     - -7.343 at global route (was -11.706)
     - -104.55
     - -0.162 (ideal, before repair)
     - 21 (was 1,094)
     - not run
     - bands 48.6 / 74.0 / 47.2%; 277,285 um2 synthesized without FSM recoding
   * - R15 clean pass from a fresh clone, stopped in detailed routing
     - 4900229
     - detailed route, round 14
     - +0.740 after the tree; -0.823 after repair at global route; -4.954 after antennas
     - n/a
     - +0.040 (ff, after the tree)
     - 226 after the tree; 259 after repair; 3,004 router violations at round 14
     - not run
     - 41 hold buffers (0.13%)
   * - R16 full pass from a fresh clone: routed, ECO, GDS, whole sign-off
     - a6deffd, eco.tcl of 44df947
     - sign-off run, both modes, three corners
     - -2.803 (func, ss, extracted); -0.925 after repair at global route
     - -245.1
     - +0.057 (ff)
     - 223 after the tree; 7,779 router violations; 2,338 DRC; 200 LVS shorts
     - 2,338
     - 345,189 um2 of cells; 131 hold buffers (0.38%); 74.22 mW
   * - R17 AHB slave out of the south band: trial to global route, then a clean pass
     - 5c12f89, route stage at 325885e
     - detailed route, round 9 of 10 (stopped)
     - -3.788 after the tree (trial); -11.733 at global route, -5.680 after repair, -10.848 after antennas (clean pass)
     - n/a
     - +0.031 (ff, after the tree)
     - 5 regions after the tree (trial); 33 after the tree, 34 after repair, 5,412 router violations after 8 rounds (clean pass)
     - not run
     - middle band 75.9% after placement; 55 hold buffers (0.17%)
   * - R18 mutant tests: testmode run and green_switch case
     - 4831835
     - bench
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 29 of 30 caught, 20 of 20 in control; both survivors of R04 in control killed
   * - R19 node store and band crossings (synthesis), floorplan trial on the old netlist
     - 4e14dd0 (synthesis), cae0d52 (trial)
     - synthesis; trial to global route
     - n/a
     - n/a
     - n/a
     - 4,121 at placement in the trial (old netlist, middle band 78.7%)
     - n/a
     - 36,690 cells, 226,127 um2 (HARMONICS 1)
   * - R20 first starts on the node-store netlist (placement, tree, global route)
     - 2d058bf to 1f29468
     - placement, clock tree, global route after the tree
     - -3.16 after the tree (slot A counter spread 1,500 um)
     - n/a
     - n/a
     - 12,871 after the tree (shares 0.55/0.40/0.25/0.15)
     - n/a
     - middle band 66.1%, south 14.8%
   * - R21 placement and clock tree, routing shares on its tree
     - 146a015
     - clock tree; global route trials; route started at be52339, lost with the machine
     - 0.000 placed (worst +0.377); +0.076 after the tree
     - n/a
     - +0.046 (ff, after the tree)
     - 5,584 / 282 / 26 at shares 0.55/0.40/0.25/0.15, 0.40/0.30/0.15/0.10, 0.30/0.20/0.05/0.00
     - n/a
     - 36,716 cells, 228,310 um2; bands 22.6 / 62.1 / 27.6%; pix_clk skew 0.610, insertion 3.295 ns (cts.odb)
   * - R23 full pass from a fresh clone (stopped at global route); fallback route with overflow allowed
     - 38adf8b
     - global route (14 overflow after repair); fallback: detailed route, 64 rounds
     - +0.055 after repair; -6.993 after the fallback's global route; -7.647 extracted
     - -36.12 extracted
     - -0.768 (ss, extracted, before any ECO)
     - 19 after the tree, 14 after repair (u_smooth_ram top pins)
     - 157 router markers (148 NS Metal at the phasor RAMs' met4 side pins)
     - 36,716 cells, 228,310 um2; middle band 62.1% placed, 65.1% after the tree
   * - R24 u_smooth_ram lifted one row
     - 2cb7085
     - global route (stopped)
     - -1.629 after repair
     - n/a
     - +0.066 (ff, after the tree)
     - 55 after the tree, 39 after repair (along the RAM's top edge)
     - not run
     - middle band 62.3%
   * - R25 u_smooth_ram lifted three rows
     - 50460a3
     - global route after the tree (stopped)
     - -2.830 before repair
     - n/a
     - +0.052 (ff, after the tree)
     - 22 after the tree, all on the RAM's top pins
     - not run
     - middle band 62.2%
   * - R26 u_smooth_ram lifted two rows; route with the third repair round
     - 3af3188, route at 4286c60
     - detailed route, 64 rounds, then antenna repair and a second pass (stopped)
     - +0.513 after the tree; +0.071 after round 3; -0.218 after antennas (global route)
     - -4.05 before round 3
     - +0.054 (ff, after the tree)
     - 12 after the tree, 0 after repair
     - 167 router markers after 64 rounds (150 NS Metal at the phasor RAMs' side pins)
     - middle band 62.3% placed, 66.9% ahead of detailed routing
   * - R27 phasor column on the met4 track pattern
     - 3d005dc
     - global route after the tree (stopped)
     - -34.217 before repair
     - n/a
     - +0.044 (ff, after the tree)
     - 42 after the tree, in the north band above slot A
     - not run
     - middle band 62.2%
   * - R28 north band above slot A's route cell (with the R26 and R27 fixes)
     - e87ce72
     - detailed route, 64 rounds (stopped after it)
     - +0.041 after the tree; +0.021 after antennas (global route)
     - 0.00 after antennas
     - +0.062 (ff, after the tree)
     - 0 after the tree, 0 after repair
     - 167 router markers after 64 rounds (149 NS Metal at the phasor RAMs' side pins), floor from round 19
     - bands 35.1 / 62.3 / 27.8% placed; middle 66.9% ahead of detailed routing
   * - R29 pin edge patches in the ECO stage (development run, record R29)
     - route stage as R28 (455c3ca); ECO and finishing of 78d4582 to the tie-cell fix
     - ECO and finishing (router's checker afresh); sign-off run not recorded
     - +0.021 after antennas (global route); -0.400 extracted after the route stage; +0.053 after the ECO's repair (changed nets on placement estimates); -1.957 extracted after the ECO
     - -1.717 extracted after the route stage; -2.675 after the ECO
     - -0.020 extracted; +0.053 after the ECO's repair (ff)
     - 0 after the tree, 0 after repair
     - route stage: 158 after 25 rounds, 192 distinct after three antenna rounds (163 NS Metal); ECO route 3,918 to 107 at round 15, 166 after 64 rounds (146 NS Metal, patched); 84 by the checker afresh on the final database
     - 147 / 26 / 17 antenna nets, 639 diodes; 111 slew and 11 capacitance violators left after the ECO's repair
   * - R30 rebuild with the ECO in rounds (record R30)
     - da5a8f2, ECO of d2242cc, bench of 900b2f0
     - whole sign-off (SIGNOFF OPEN, 21 groups passed), then rev B
     - +0.021 after antennas (global route); -0.400 extracted after the route stage; -0.206 extracted after the ECO (func, ss)
     - -1.717 after the route stage; -0.605 after the ECO
     - +0.052 (ff)
     - 0 after the tree, 0 after repair
     - route stage as R29; ECO route 3,415 to 87 in 16 rounds; 119 by the checker afresh (no short), 47 after patching from that report (experiment); sign-off 84 router violations, 170 DRC, LVS 163 of 165
     - 36,708 cells synthesized; 284,427 um2 placed; ECO moves at most 206 um (431 in R29); 47 antenna nets
   * - R31 clock balance, scan input buffers, ECO upsizing and ring stacks (record R31)
     - 8ba0a2b (to placement), 9f623e9 (tree), ECO files of 8cd8514, finishing of 240f82e
     - whole sign-off of rev A (SIGNOFF FAIL, 22 groups passed; slack failed only on its stale pending row), then rev B (not ended)
     - -0.262 after antennas (global route); -0.187 extracted after the route stage; +0.118 extracted after the ECO (func, ss)
     - -0.577 after the route stage; 0.000 after the ECO
     - +0.050 (ff)
     - 0 after the tree, 0 after repair
     - 154 after the first detailed route, 597 after the antenna rounds; ECO route 1,383 to 104 in 16 rounds; 46 by the checker afresh; sign-off 16 router violations (met4 spacing)
     - 36,708 cells synthesized; 281,805 um2 of cells; 118 slew, 43 capacitance pins and 50 antenna nets at sign-off
   * - R32 far loads on their own buffer, far clock flops buffered (record R32-R33)
     - 67ae08a, from R31's routed database
     - one ECO pass, finishing, whole sign-off of rev A (SIGNOFF FAIL, 22 groups passed); rev B stopped in its route
     - +0.237 after the ECO's repair on estimates; -0.106 extracted after the ECO (func, ss, one endpoint)
     - -0.106 after the ECO
     - +0.050 (ff)
     - n/a (R31's route)
     - ECO route to 106; 46 by the checker afresh; sign-off 16 router violations, 15 ``m4.2``, 1 ``npc.2``, LVS 170 of 170
     - 78 slew and 40 capacitance pins, 49 antenna nets; clock pins 0 over 150 ps at tt; hclk port skew 0.6214 ns; own check pix_clk 0.877 / 3.729 ns
   * - R33 two ECO passes, SRAM output buffers, far clock flops onto a nearer leaf (record R32-R33)
     - 18f18e5, from R31's routed database
     - two ECO passes, finishing, whole sign-off of rev A (SIGNOFF FAIL, 23 groups passed; clocks failed only on its stale pending row), views, then rev B
     - +0.096 extracted after the first pass; +0.162 after the second (func, ss)
     - 0.000
     - +0.050 (ff)
     - n/a (R31's route)
     - first pass 6,391 to 106 in 16 rounds, second pass 149 in its last report; 37 by the checker afresh; sign-off 7 router violations, 12 ``m4.2``, 1 ``npc.2``, LVS 170 of 170
     - 282,789 um2 of cells; 32 slew, 31 capacitance pins and 57 antenna nets at sign-off; clock pins 0 over; own check pix_clk 0.769 / 3.620 ns
   * - R33 rev B timing ECO on R33's final database (record R32-R33)
     - f380e64, finishing c7e9d81
     - ECO, finishing, own checks, whole sign-off of rev B (SIGNOFF FAIL, 22 groups passed), views
     - +0.173 extracted (func, ss)
     - 0.000
     - +0.056 (ff, 60 ps uncertainty)
     - n/a
     - ECO route 9,970 to 834 in 16 rounds (648 shorts, most into the macros); sign-off 804 router violations, 599 DRC, LVS 168 of 171
     - 133 cells added, 269 resized, 176 moved (0.43%); 450 slew, 32 capacitance pins, 93 antenna nets
   * - R34 antenna diodes in the ECO, SRAM output buffers moved to their pins and held (record R34)
     - pass 1 12e77f1 (repair) and 494311a (route on), pass 2 and after 4394fe5 (branch r34), from R33's routed database
     - two ECO passes, finishing, own checks, whole sign-off of rev A (SIGNOFF OPEN, 24 groups passed, none failed); a first pass 2 at 494311a left no fill (LVS failed, not recorded)
     - +0.050 extracted after the first pass; +0.201 after the second; +0.190 at sign-off (func, ss)
     - 0.000
     - +0.052 (ff)
     - n/a (R33's route)
     - first pass 103 in its route's report; 35 by the checker afresh; sign-off 6 router violations, 11 ``m4.2``, 1 ``npc.2``, LVS 170 of 170
     - 281,421 um2 of cells; 6 slew, 42 capacitance pins (worst 57.11 fF) and 2 antenna nets at sign-off; own check pix_clk 0.804 / 3.638 ns
   * - R34 rev B trial on R33's final database, one full global route after the repair (record R34)
     - b76e139
     - ECO, finishing, own checks, whole sign-off of rev B (SIGNOFF FAIL, 23 groups passed; slack failed)
     - -2.303 extracted and at sign-off (func, ss)
     - -6.09
     - +0.051 (ff, 60 ps uncertainty)
     - 2 nets with guides inside a macro (R33's rev B: 27)
     - ECO route to 80 in 16 rounds; 52 by the checker afresh; sign-off 12 met4 spacing and 1 short, 13 DRC, LVS 170 of 171
     - 256 cells added, 269 resized, 184 moved (0.45%); 955 slew (detours, worst 5.345 ns), 69 capacitance pins, 3 antenna nets
   * - R34 probes and trials (record R34)
     - 59c7bc9 to b76e139, scratch build folders
     - antenna diodes on R33's ECO database; rev B's global route in 15 variants and 4 detour counts; floorplan with soft windows to global route on the placement
     - n/a
     - n/a
     - n/a
     - soft windows: 0 on the placement, worst gap cut 46.3%
     - antenna probe: 63 gate pins to 4 nets after one round
     - soft windows: gaps 33,826 um2 of rows (18,747), no cell placed in them
   * - R35 full run from the soft-window placement (records R35, R36-R37)
     - 7b6505f, 2357d0b, 43d41c0 (stopped with DPL-0036 in the antenna repair); 9636516 with the new tree to the routed database; ECO passes, finishing, own checks and sign-off at 1aabecc (constraints read on the SPEF), reusing that database
     - whole sign-off: SIGNOFF FAIL, 22 groups passed; failed lvs (103 wires on macros' inner met1, 1 short) and clocks (hclk port skew 0.829 ns, 6 clock pins at 160 ps at tt); open routing, antenna (2), drc, electrical (1 capacitance pin)
     - +0.003 routed (route stage); -0.816 after the first ECO pass, +0.184 after the second and in sign-off (the slack group passes all 42 items)
     - 0.00 after the second pass
     - -0.018 routed (ff); +0.075 after the ECO
     - 0 at global route; the ECO's incremental global routes put 15 and 17 nets' guides inside a macro
     - route stage 597 (as R34's); ECO 1,014 and 713 in the touch-up reports; sign-off 147 shorts on six nets (111 into macros) and 33 spacing; DRC 108 ``m1.2``, 5 ``m2.2``, 5 ``m3.2``, 12 ``m4.2``, no ``npc.2``
     - 281,769 um2 of cells; pix_clk 0.594 / 3.206 ns at ss (met); hclk skew 1.027 ns; 30 clock-net pins over 0.5 ns (own check); 0 phasor RAM read data pins over capacitance (R34: 42)
   * - R36 ECO with clock repeaters on R35's routed database (record R36-R37)
     - d991fd0
     - first ECO pass to its extraction, then stopped for R37
     - -0.680 after the first pass
     - -1.438
     - +0.071 (ff)
     - 17 nets' guides inside a macro (incremental global route)
     - 1,988 in the last touch-up report, 1,336 of them shorts
     - 4 clock repeaters (both trunks, the hclk south branch, ``south_gap2_clock``)
   * - R37 ECO with clock repeaters and guides from a copy without signal wires, on R35's routed database (record R36-R37)
     - f71acd5 (route stage of R35 at 9636516)
     - two ECO passes, finishing, views, own checks, whole sign-off: SIGNOFF FAIL, 22 groups passed; failed slack (one recovery path) and clocks (6 clock pins at tt, worst 155.67 ps); open routing, antenna (6), drc (5), electrical (29 slew, 1 capacitance)
     - -0.146 after the first pass; -0.292 after the second and in sign-off, on the recovery of ``hresetn`` into ``u_hrst_pix``; every setup item met
     - -0.583 (recovery, 2 endpoints)
     - +0.074 (ff)
     - no net's guides inside a macro in either pass
     - ECO route 88 in the first pass; 442 and 64 in the touch-up reports; 42 router markers on the final database; sign-off 6 met4 spacing, no short; DRC 5 ``m4.2``; LVS 167 of 167
     - 281,888 um2 of cells; own clock check passes (pix_clk 0.501 / 3.372 ns, hclk 0.686 / 2.719 ns, clock nets worst 0.435 ns); hold buffers 0.17%
   * - R36-R37 probes and trials (record R36-R37)
     - 1aabecc to dea7dfc, scratch build folders
     - constraints read before and after the SPEF on R35's routed database; the tree stage with gap buffers for moved hclk leaves, judged on a global route; sign-off DRC (--only drc) on R34's GDS with the npc fill
     - -1.042 with the SDC read ahead of the SPEF, +0.003 after it (ss, routed)
     - n/a
     - n/a
     - tree trial: hclk skew 0.841 ns against 0.866 ns for R35's tree, at global route; not landed
     - npc fill: 11 ``m4.2``, no ``npc.2`` (R34's own sign-off: 11 and 1)
     - clock-net transition: R34's final 46 of 4,098 pins over 0.5 ns, R35's route 27 of 4,257
   * - R38 clean run from the last landing (record R38-R41)
     - 1393f98
     - synthesis to the tree, then 25 minutes of the route stage; stopped for the floorplan change
     - +0.122 after the tree (ss)
     - 0.00
     - +0.054 after the tree (ff)
     - n/a
     - n/a
     - 36,716 cells synthesized; bands after placement 34.8 / 62.3 / 28.0%; 31 hold buffers (0.11%)
   * - R39 changed ECO on R37's first pass (record R38-R41)
     - second pass 75e1f0e, third pass, finishing, own checks and sign-off 950073e (R35's route stage at 9636516, R37's first pass at f71acd5)
     - whole sign-off: SIGNOFF FAIL, 22 groups passed; slack and clocks failed only on their stale pending rows; with those rows removed, SIGNOFF OPEN, 25 groups passed (a second run on a copy); open routing (6), antenna (7), drc (5 ``m4.2``), electrical (1 capacitance pin)
     - -0.085 at the start, +0.235 after the second pass, +0.241 after the third and in sign-off; recovery +0.472 (``u_hrst_pix`` off the delay cell)
     - 0.00
     - +0.072 (ff)
     - no net's guides inside a macro
     - 44 router markers on the final database; sign-off 6 met4 spacing at the phasor RAMs' west pins, no short; DRC 5 ``m4.2``; LVS 167 of 167
     - 282,081 um2 of cells; 15 slew and 2 capacitance pins after the second pass, 0 and 0 after the third (ECO extraction); sign-off 0 slew pins, 1 SRAM output at 27.81 fF; clock pins at tt 130.11 ps; hclk port skew 0.592 ns; own clock check passes (pix_clk 0.498 / 3.367 ns, hclk 0.688 / 2.722 ns, hold buffers 0.17%); IR 0.104 / 0.116%, 73.42 mW
   * - R41 clean run with the phasor RAMs' side pins on the met3 tracks (record R38-R41)
     - 967e3df
     - synthesis to the routed database (``make route``, eight threads, 2 h 44 min for the route stage); ``make signoff`` at 7ecd04c stopped in the first ECO pass (2,466 repeaters on one net, bound reached), again from 950091e running at the landing
     - +0.517 after the tree, +0.054 after the route stage's global-route repair, +0.154 routed (ss)
     - 0.00
     - +0.065 routed (ff)
     - 0 at global route
     - route stage 474, all NS Metal on met4 at the phasor RAMs' side pins (R35: 597, with 14 met4 and 4 met3 spacing markers and 2 shorts)
     - bands after placement 35.3 / 62.2 / 27.7%; 29 hold buffers (0.11%)
   * - R38-R41 probes and trials (record R38-R41)
     - 75e1f0e to 967e3df, scratch folders
     - pin access probe with the phasor RAMs 0.15 um up; dry runs of the ECO's new procedures on R37's and R39's databases; sign-off's electrical group on R35's final database (--only electrical)
     - n/a
     - n/a
     - n/a
     - n/a
     - probe: 7 markers as placed and 0 shifted, after patches and a second route
     - electrical: no slew pin over on R35's final database, whose ``clkbuf_4_8__f_hclk/A`` stands at 1.052 ns (the 'tool:' row stays)
   * - R35 rev B trial on R34's final database, guides from a copy without signal wires (record R35)
     - d64c3e0 (stopped in its first antenna round), 17bf917 (resumed from its global-route database)
     - ECO, finishing, own checks, whole sign-off of rev B (SIGNOFF FAIL, 23 groups passed; slack failed on its stale pending row only)
     - +0.058 extracted (func, ss); slack passes but for its stale pending row
     - 0.00
     - +0.058 (ff, 60 ps uncertainty)
     - 8 of 900 changed nets over the detour bar (R34's trial: 82 on the same repair), none inside a macro
     - ECO route to 45 in 16 rounds; 44 by the checker afresh; sign-off 7 met4 spacing and 3 met1 shorts, LVS 171 of 172, DRC 8 (7 ``m4.2``, 1 ``npc.2``)
     - 144 cells added, 270 resized, 173 moved (0.43%); 444 slew (worst 4.074 ns), 46 capacitance pins, 6 antenna nets
   * - R35 rev B second pass on the trial's first pass (records R35, R36-R37)
     - 8692ddc; own checks and sign-off by hand at 1aabecc
     - second ECO pass, finishing (88 min on five threads), own checks, whole sign-off of rev B: SIGNOFF FAIL, 23 groups passed; failed slack and lvs (its stale pending row: LVS reads 172 of 172); open routing, antenna, drc, electrical
     - -0.0045 extracted (func, ss), one endpoint
     - -0.0045
     - +0.060 (ff, 60 ps uncertainty)
     - 6 of 141 changed nets over the detour bar, none inside a macro
     - ECO route to 23; sign-off 7 met4 spacing markers, no short; DRC 8 (7 ``m4.2``, 1 ``npc.2``)
     - 200 added, 304 resized, 195 moved (0.48%); 65 slew (worst 1.52 ns), 45 capacitance pins, 8 antenna nets
   * - R35 probes and trials (record R35)
     - 7b6505f to 779ce30, scratch build folders
     - rev B's global route in four variants on R34's final database; pix_clk tree in 15 trials at the tree stage; global route on the old and new trees
     - tree stage: +0.150 (old tree), +0.412 and +0.122 (new)
     - n/a
     - +0.048 (old), +0.054 (new) at ff, tree stage
     - copy without signal wires: 9 of 900 changed nets over the detour bar, routed database 82
     - n/a
     - pix_clk sinks at the tree stage 2.651 to 3.202 ns (old), 2.428 to 2.770 ns (new); latest after global route 3.43 and 3.10 ns
   * - R32 and R33 trials (record R32-R33)
     - 4fb0e6c, bf5e65a
     - second ECO pass on R32's ECO database (stopped in its route); antenna repair after a full global route on R31's ECO database (crashed); rev B with 20% repair margins on R32's final database (8 rounds); rev B at c594fbc on R31's final database (stopped after its third route round, 3,840 markers, to free the cores)
     - +0.216 after the second pass's repair on estimates
     - n/a
     - n/a
     - n/a
     - rev B with margins: 2,511 markers after 8 rounds (2,013 shorts), against 937 without margins at the same round
     - rev B with margins: 832 cells resized, 2,297 nets rerouted
   * - R30 ECO and finishing trials on R30's databases (record R31)
     - 72bc0c7 to 8cd8514 in a scratch build folder
     - ECO (antenna rounds crashed), finishing, sign-off lvs, routing, drc, grid, ir
     - +0.354 after the ECO's repair on estimates (not routed to the end)
     - n/a
     - +0.053 (ff, estimates)
     - n/a
     - finishing on R30's ECO database: LVS every item, 10 ``m4.2``, 12 router violations, 47 by the checker afresh
     - 70 ring via boxes removed; 34 slew pins left after the ECO's repair
   * - R30 rev B timing ECO on R30's database (record R30)
     - as R30
     - ECO route, 23 rounds (session ended)
     - +0.054 after repair (placement estimates for changed nets); rev A's -0.206 at the start
     - 0.00 after repair
     - +0.043 (ff, 60 ps uncertainty) after repair
     - n/a
     - 687 markers at round 23
     - 96 cells added, 429 resized; 200 slew and 27 capacitance violators after repair
   * - R22 rev B timing ECO, trial on the R16 database
     - f899ab6
     - ECO route (3 rounds, then 2 from eco_global.odb), GDS, sign-off timing, logic and layout
     - -6.684 (func, ss, extracted); +0.094 after repair on rev A's parasitics
     - -122.2
     - +0.047 (ff, 60 ps uncertainty)
     - 16,821 DRC markers after the ECO route
     - not run
     - 200 cells added, 598 resized, 461 moved (1.04%); 133 hold buffers (0.38%)
   * - early sign-off on the R02 placement, before and after the scan port budgets
     - b92d3dd
     - placement
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - sdc 19 of 23, then 23 of 23
   * - R42 reset mend alone, clean clone (record R42-R43)
     - 197ca52 to the routed database, ECO at 995c23e
     - synthesis to the routed database (eight threads, 1 h 27 min); first ECO pass stopped on ODB-0359 (a FIRM diode moved), mended in 995c23e; first and second passes, then stopped for R43
     - -0.102 routed, -1.459 after the first pass, -0.018 after the second (ss, own extraction)
     - -0.247 routed, -0.035 after the second pass
     - +0.030 routed, +0.072 after the second pass (ff)
     - 0 at global route
     - route stage 476 router markers
     - the tree moved 38 gated first_sum flops onto other clock gates (found after R43)
   * - R43 mended RTL (row rules and reset crossings), clean clone (record R42-R43)
     - d146d80 to the routed database, ECO at 995c23e; finishing and sign-off of the second pass in a copy
     - synthesis to the routed database (seven threads, 1 h 54 min), three ECO passes (fourteen, then eight threads), finishing, own checks and sign-off: SIGNOFF FAIL, 17 groups passed; failed gatesim, equiv, rtl, power, ir (15 first_sum flops on other clock gates since the tree stage), drc (a stale pending row only), lvs (2 shorts), clocks; open routing (2 shorts), antenna (3), electrical (4 slew pins); the second pass signed off in a copy: SIGNOFF FAIL, 16 groups passed, slack failing too
     - -0.224 routed, -4.136 after the first pass, -0.743 after the second (also in its sign-off), +0.084 in the third pass's sign-off (the ECO's own -4.668 counts scan_en paths)
     - -0.338 routed, -3.160 after the second pass, 0.00 in the third's sign-off
     - +0.069 routed, +0.078 after the second and third passes and in sign-off (ff)
     - 0 at global route
     - route stage 475 (all NS Metal at the phasor RAMs' side pins); 58 on the final database; sign-off 2 met1 shorts, no DRC marker, LVS 171 of 172
     - 36,652 cells synthesized (3,280 flops); 283,977 um2 of cells; hclk skew 1.234 ns at ss (own check); 8 scan chains (445 x 7, 165) pass; hold buffers 0.18%
   * - R43 tree stage probe (record R42-R43)
     - d82a1de on R43's placed database, scratch folder
     - the tree stage alone, mended and, with the new check, as before
     - +0.186 after the tree (ss)
     - 0.00
     - +0.058 after the tree (ff)
     - n/a
     - n/a
     - mended: every flop keeps its clock gate; as before: stops on 15 flops on another gate
   * - R43 probes of the ECO (record R44-R45)
     - 411bca9's guide mend and macro-pin diodes on R43's databases, scratch folders
     - R43's second pass routed again from ``eco2_global.odb`` with detoured guides mended (the first version, boxes up to 31 cells, stopped after 25 minutes in the router's 14th round at 94 markers); antenna round on R43's third-pass database; a reroute of the shorts' nets, not kept
     - -0.358 after the second pass (R43 as run: -0.743)
     - -0.358
     - +0.078 (ff)
     - n/a
     - 86 router markers before the patches (R43: 24); shorts reroute: 2, then 1, then 2 shorts
     - 0 / 0 slew and capacitance pins (R43: 24 / 1); 3 SRAM inputs given diodes within 12.6 um, none left over a ratio
   * - R44 tree mend alone, clean clone (record R44-R45)
     - 7109738 to the routed database, ECO at 411bca9 (cherry-picked)
     - synthesis to the routed database (seven threads beside R45, route stage 1 h 40 min); first ECO pass stopped in its antenna round so that R45 had the cores
     - +0.074 after the repair rounds, -0.272 routed (ss, extracted)
     - -0.903 routed
     - +0.043 routed (ff)
     - 0 at global route
     - route stage 476 router markers
     - hclk skew 0.761 ns at ss on the route stage's SPEF (R43: 1.003); 598 slew and 135 capacitance pins over on that SPEF
   * - R45 tree mend and repair margins at global route, clean clone (record R44-R45)
     - fb5a136 to the routed database, ECO at 411bca9
     - synthesis to the routed database (seven threads beside R44, route stage 2 h 22 min), three ECO passes (fourteen threads, 51 min), finishing, own checks and sign-off: SIGNOFF FAIL, 18 groups passed, the eight failed groups failing only on stale pending rows; with them removed, sign-off again against the locked limits: SIGNOFF OPEN, 28 groups passed, open rtl (36 u_correct.prod registers unmatched) and clocks (10 hclk pins at 156.98 ps at tt); hand-off views built and checked
     - -0.112 routed, -0.092 after the first pass, +0.124 after the second, +0.007 after the third and in sign-off
     - -0.729 routed, 0.00 after the second pass and in sign-off
     - +0.058 routed, +0.059 after each pass and in sign-off (ff)
     - 0 at global route
     - route stage 481 router markers; 49 on the final database (37 met spacing, 12 NS Metal); sign-off: no routing violation, no DRC marker, LVS with no open or short, no antenna net
     - 36,644 cells synthesized (3,280 flops); 283,417 um2 of cells; 123 slew and 76 capacitance pins over on the route stage's SPEF, 0 / 0 after the second pass; hclk skew 0.544 ns, pix_clk 0.551 ns at ss (own check); 12 clock-net pins over 0.5 ns (own check); 8 scan chains (445 x 7, 165) pass; hold buffers 0.13%; 73.48 mW; IR 0.160%
   * - Rev B on R45's final database (record R44-R45)
     - 411bca9, in R45's make signoff
     - three rev B passes (fourteen threads, 72 min), finishing, own checks and sign-off: SIGNOFF FAIL, 22 groups passed, failing on the design only in rtl and clocks, open electrical; routing, antenna, drc and slack failed only on stale pending rows; with them removed, again against the locked limits: SIGNOFF OPEN, 28 groups passed, open rtl, clocks, electrical
     - -0.051 after the first pass, +0.156 after the second, +0.165 after the third and in sign-off
     - 0.00
     - +0.045 at 60 ps (ff)
     - 0 at global route; 18, 2 and 1 detoured nets given guides round their pins
     - no routing violation or DRC marker; LVS 173 of 173; no antenna net
     - 182 cells added, 263 resized, 152 moved (0.37%), no flop added; 29 pins over 1.0 ns at ss (worst 1.258 ns); 10 clock pins at up to 154.64 ps at tt; pix_clk 0.563 / 3.358 ns, hclk 0.526 / 2.318 ns at ss (own check); 73.53 mW
   * - R46 lane-position flops kept, wide hclk leaves cut, route allowed its overflow, clean clone (record R46)
     - 733715b to the tree, 1aefa95 from the route stage on
     - synthesis to the tree (fourteen threads); route stage stopped twice at the route after repair (32 overflow, GRT-0116; at 733715b and at 242983f, reverted), then ran with ROUTE_ALLOW_OVERFLOW=1 (43 min); three ECO passes (54 min), finishing, own checks and sign-off: SIGNOFF FAIL, 26 groups passed, rtl failing only on its stale row; with that row removed, against the locked limits: SIGNOFF OPEN, 28 groups passed, open clocks
     - -0.339 routed, +0.290 after the first pass, +0.289 after the second, the third and in sign-off
     - -0.858 routed, 0.00 after the first pass and in sign-off
     - +0.018 routed, +0.089 after each pass and in sign-off (ff)
     - 0 at the first global route; 32 at the route after repair, taken to detailed routing
     - route stage 121 router markers (all NS Metal on met4), no short; 47 on the final database (42 spacing, 5 NS Metal, li1); sign-off: no routing violation, no DRC marker, LVS with no open or short, no antenna net
     - 36,707 cells synthesized (3,282 flops); 282,264 um2 of cells; 96 slew and 70 capacitance pins over on the route stage's SPEF, 0 / 0 after the third pass; RTL comparison passes; clock pins at tt 125.84 ps at worst; hclk port skew 0.839 ns (3 of 103 over), own hclk skew 0.984 ns, pix_clk 0.412 ns at ss; no clock-net pin over 0.5 ns; 73.51 mW
   * - Rev B on R46's final database (record R46)
     - 1aefa95, in R46's make signoff
     - three rev B passes (fourteen threads, 88 min), finishing, own checks; sign-off from the working tree against the locked limits: SIGNOFF FAIL, 26 groups passed, failed routing and lvs (7 shorts at the south end of gap 1), open clocks and electrical
     - -0.027 after the first pass, -0.218 after the second, +0.044 after the third and in sign-off
     - -3.945 after the second pass, 0.00 after the third
     - +0.063 at 60 ps (ff)
     - guides from a copy without signal wires; no guide inside a macro
     - 7 shorts (4 met1, 1 met2 to vssd1, 2 met3), 4 LVS shorts; no DRC marker; no antenna net
     - 312 cells added, 267 resized, 1 removed, 150 moved (0.37%), no flop added; 214, 132 and 10 slew pins over 1.0 ns after the passes (worst 1.508 ns); hclk port skew 0.826 ns; 73.63 mW
   * - R46 probes (record R46)
     - 17ae27f to 52a08f3, on R45's and R46's databases
     - sign-off rtl alone on R45's final database with u_correct.rho listed as retimed (failed: no random-cycle change behind it, not kept); synthesis trials of a keep attribute (rho[l][0] still folded) and of the early dfxtp mapping (kept, 733715b); tree stage on R45's placed database with the branch buffers pulled to their gates (not kept) and on R46's placed database with the cut ahead of the driver move (52a08f3) and with twin_clock_driver (tree identical); global routes of R46's repaired database in a process of their own (0 overflow without the SDC, and with it on two threads); rev B's first repair on R45's final database with the repeaters, stopped before routing
     - n/a
     - n/a
     - n/a
     - 32 in the stage, 0 in the probes
     - n/a
     - hclk skew on R46's placement estimates 0.585 -> 0.209 ns with 52a08f3; worst gate output on R45's estimates 0.317 -> 0.306 ns with the pull
   * - R47 stream-error mends laid out from synthesis, clean clone (record R47)
     - f80bdae
     - synthesis to GDS (twelve threads; route stage 3 h with four detailed routes for its antenna rounds, three ECO passes 72 min), own checks in the clone; sign-off from the working tree against the locked limits: SIGNOFF OPEN, 28 groups passed, open clocks; rev B not run
     - +0.144 routed, +0.383 after the first pass, +0.409 after the second, the third and in sign-off
     - 0.00 routed and after each pass
     - +0.083 routed, +0.053 after the first pass, +0.051 after the second, the third and in sign-off (ff)
     - 0 at the first global route and at the route after repair (ROUTE_ALLOW_OVERFLOW not set)
     - route stage 479 router markers (476 NS Metal, 2 spacing, 1 short); 36 on the final database (31 spacing, 5 NS Metal, li1); sign-off: no routing violation, DRC 3 of 3, LVS 161 of 161, no antenna net
     - 36,336 standard cells synthesized (3,283 flops); 281,167 um2 of cells; 0 slew and capacitance pins after the second pass; RTL comparison and 24 gate-level runs pass; hclk port skew 0.916 ns (16 of 103 over), own hclk skew 1.124 ns, pix_clk 0.531 ns at ss; no clock-net pin over 0.5 ns (worst 0.427 ns); hold buffers 0.18%; 73.35 mW; IR 0.16% / 0.07%
   * - rev B on R47's final database, stopped (record R48)
     - f80bdae
     - rev B's first two passes in R47's clone (six threads, 01:27 to 03:19), stopped in its third pass once R48's rev A had closed; no sign-off
     - +0.144 after the first pass, -0.194 after the second
     - -4.411 after the second pass
     - +0.049 and +0.047 after the passes (ff, 60 ps)
     - n/a
     - 40 and 6 markers in the passes' last route reports
     - 239 and 59 slew pins over 1.0 ns after the passes; superseded by rev B on R48
   * - south-feed probe on R47's route database (record R48)
     - 0e5c50d
     - the ECO's south-band feed applied to R47's route database with one, two and three buffers, timed on the route stage's SPEF and estimates for the changed nets; nothing written
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - hclk skew at ss 0.871 ns as routed, 0.515 / 0.329 / 0.315 ns with one / two / three buffers; three chosen for R48
   * - R48 hclk south-band leaves fed from the port, ECO on R47's route database (record R48)
     - 0e5c50d
     - R47's stages to the route (f80bdae), then three ECO passes and finish in a clean clone (eight threads, 90 min); own checks and sign-off from the working tree against the locked limits: SIGNOFF PASS, 29 groups; rev B on R48 below
     - +0.144 routed (R47), +0.426 after the first pass, +0.420 after the second, the third and in sign-off
     - 0.00 routed and after each pass
     - +0.083 routed (R47), +0.086 after each pass, +0.085 in sign-off (ff)
     - 0 (R47's route stage)
     - 108 markers after the first pass's route, 0 after the second's and third's; 34 on the final database (29 spacing, 5 NS Metal, li1); sign-off: no routing violation, DRC 3 of 3, LVS 161 of 161, no antenna net
     - 280,946 um2 of cells; 0 slew and capacitance pins after the second pass; RTL comparison and 24 gate-level runs pass; hclk port skew 0.385 ns, pix_clk 0.178 ns; own skew hclk 0.542 ns, pix_clk 0.518 ns at ss; no clock-net pin over 0.5 ns (worst 0.392 ns); hold buffers 0.16%; 73.26 mW; IR 0.16% / 0.07%
   * - rev B on R48's final database (record R48)
     - 0e5c50d
     - rev B's three ECO passes and finish in the clone (seven threads, 2 h 25 min), own checks and sign-off from the working tree against the locked limits: SIGNOFF OPEN flc_revb (setup and data transition open under their rows)
     - +0.136 after the first pass, -0.052 after the second, -0.217 after the third and in sign-off (36 endpoints)
     - -5.202 after the third pass and in sign-off
     - +0.061, +0.060, +0.061 after the passes, +0.058 in sign-off (ff, 60 ps)
     - guides from a copy without signal wires, none inside a macro
     - 71, 2 and 4 markers in the passes' last route reports; sign-off: no routing violation, no short, LVS with no open or short, DRC clean, no antenna net
     - 191 cells added, 224 resized, 122 moved (0.30%), no flop added; 27 pins over the 1.0 ns slew limit at ss (worst 1.125 ns), none at tt; hclk port skew 0.379 ns; own skew hclk 0.539 ns, pix_clk 0.516 ns; hold buffers 0.15%; 73.32 mW
   * - R49 R48's layout rebuilt, ring stacks clear of the RAMs' via3, antenna stage (record R49)
     - e051a97 to the third ECO pass, 51f4a17 finishing, ef100c3 antenna stage and finishing
     - clean clone, make finish (twelve threads, 17:22 to 22:03), then the antenna stage and finishing by hand in the same folder; sign-off from the working tree against the locked limits: SIGNOFF PASS flc, 29 groups
     - +0.143 routed, +0.426 / +0.420 / +0.420 after the passes (as R48), +0.437 after the antenna stage and in sign-off
     - 0.00
     - +0.086 after the passes, +0.097 after the antenna stage and in sign-off (ff)
     - 0
     - 119 markers after the route stage's first detailed route (as R47); 34 on the final database; sign-off: no routing violation, DRC 3 of 3, LVS 161 of 161, no antenna net; make gds-drc 0 markers in 8 macro windows
     - gds-antenna: 39 nets over before the antenna stage, 0 after (39 buffers, 2 diodes); own clock check pass (hclk 0.509, pix_clk 0.512 ns at ss, 4,199 clock-net pins, none over 0.5 ns, hold buffers 0.16%); scan shift on the final netlist passes; 73.28 mW
   * - R50 the old pair's settings and the tracker's pair count (record R50)
     - f25f347
     - clean clone, make finish (twelve threads, from 02:59); stopped in the antenna stage at the session's end
     - +0.009 on estimates before detailed routing, -0.264 routed and extracted; -0.122 / -0.107 / -0.088 after the ECO passes
     - -1.519 routed, -0.088 after the third pass
     - +0.074 routed, +0.082 / +0.082 / +0.083 after the passes (ff)
     - 0
     - 500 markers after the route stage's detailed route
     - 36,847 standard cells and 8 macros, 3,317 flops; 0 slew and capacitance violators after the second and third passes; antenna stage, finishing and sign-off not run
   * - R51 rev A of the current RTL, the ECO's estimates (record R51)
     - bb79501 to the route stage, f797592 for the ECO passes and after
     - finished and signed off: SIGNOFF FAIL, 28 groups passed, clocks failed (hclk port skew 0.756 ns)
     - -0.264 routed and extracted; -0.145 / +0.222 / +0.251 after the ECO passes; +0.258 final
     - -1.519 routed; 0 final
     - +0.086 final (ff)
     - 0
     - 42 router markers on the final database; no DRC marker by sign-off
     - 36,847 standard cells and 8 macros; make gds-antenna 46 nets at or over 98% before the antenna stage, none after; hclk skew 0.896 ns (own check, missed; mend 7ab2a88 not laid out)
   * - rev B trial on R49 (record R50)
     - fece648's eco/revb.tcl on R49's final database
     - rev B's three passes by hand (three threads); its antenna stage stopped unfinished
     - +0.393 / +0.468 / -0.180 after the passes (extracted, ss)
     - -0.180 after the third
     - +0.075, +0.074, +0.073 (ff, 60 ps)
     - n/a
     - 60 and 15 markers in the passes' last route reports
     - 3, 1 and 0 buffers beside drivers of split buffers; 201, 45 and 11 slew violators after the passes; not finished, not signed off
   * - error_avg and error_track (record R50)
     - d6a80d9 (RTL before bc401ef) and bc401ef to a12bd4b
     - scripts/error_sof_bench.sh at HARMONICS 1 and 3
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - before: both cases fail at both HARMONICS; after: both pass; make error-sof 12 of 12 runs; CI at a12bd4b
   * - error-sof sweeps (record R47)
     - eecfe81 (RTL before the mends) and b7b23e0 to f80bdae
     - make error-sof: the four stream-error cases with d from 1 to 72 at HARMONICS 1 and 3, assertions on
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - before the mends: exit 2 (HARMONICS 1: restart, width and plain fail; HARMONICS 3: all four fail, kept on its assertion); after: all eight runs pass (407,552 / 605,696 / 407,552 / 14,210 output pairs); in CI at f80bdae too
   * - CI on clean clones with an empty HOME
     - b75d83f, d006d60, 3434d8c, ed5cc26, 1725b20, 4900229, c23faf9, 38adf8b, 8c92ba7, 051a364, 808b504, d4663ce, 0973129, 8cd8514, c6a4f98
     - placement
     - 0.000 placed (worst 0.80, then 0.17 twice)
     - 0.00
     - n/a
     - n/a
     - n/a
     - all passed; 648 s at d006d60, 662 s at 3434d8c, 655 s at ed5cc26, 800 s at 1725b20 (beside a sign-off run), 618 s at 4900229, about 14 minutes at c23faf9 (beside a routing run); about 23, 24, 16 and 18 minutes at 38adf8b, 8c92ba7, 051a364 and 808b504 (beside routing runs); 24 min 21 s at d4663ce on three cores beside R30's route, 20 min 28 s at 0973129 beside rev B's ECO route, 21 min 3 s at 8cd8514 on three cores beside R31's route, 21 min 29 s at c6a4f98 beside rev B's ECO; 35 min 17 s at 18f18e5 on one core, 20 min 3 s at f380e64 and 22 min 5 s at 3e06546 on four cores, 19 min 22 s at 97430f7 on fourteen cores; 22 min 6 s at b76e139 on two cores beside R34, 17 min 58 s at fc7bd1c on six cores, 16 min 40 s at 76e8521 on fourteen cores; 16 min 52 s at a2ffbb4 beside R35's route and rev B's second pass; 12 min 38 s at 326f5b3 beside R37's ECO, 14 min 39 s at 8526cb0 beside rev B's ECO on R37; 30 min 57 s at 967e3df and 30 min 34 s at 14aec25 with NUM_THREADS=1 beside R39, R41 and rev B on R39; 20 min 55 s at 0d64e21 and 18 min 42 s at 8b33e90 with NUM_THREADS=1 beside R42 and R43, 19 min 47 s at 970f66c and 18 min 25 s at d7e4a44; 18 min 44 s at f1fd457 with NUM_THREADS=1 beside rev B's ECO on R45 and R45's second sign-off, 18 min 54 s at 00473da beside rev B's last pass and sign-off, 11 min 35 s at 559f046 with NUM_THREADS=4, 13 min 29 s at d1f785c and 15 min 7 s at 52a08f3 with NUM_THREADS=2 (the second beside rev B's sign-off), 11 min 47 s at 0897998 and 10 min 45 s at a72d277 with NUM_THREADS=4; 32 min 43 s at f80bdae with NUM_THREADS=3 beside R47's route (error-sof included), 25 min 56 s at 8c334d7 with NUM_THREADS=8; 32 min 9 s at 63b1c2b and 31 min 31 s at 69986c8 with NUM_THREADS=4 beside rev B's ECO on R48; 25 min 35 s at 7216a3e with NUM_THREADS=12; 475930f failed the early exceptions check (four shift-mode exceptions matched no path), mended in dcf77c6; 35 min 16 s at 6226673 (three threads beside R49's route stage) and 24 min 23 s at 20ebd92 (twelve threads), both with the early_sof case and make antenna-case; 32 min 21 s at a12bd4b (three threads beside R50's route stage, error-sof with error_avg and error_track); 20 min 58 s at e5eb4ab (three threads beside R51's ECO passes)
