R16 full pass from a fresh clone: routed, ECO, GDS and the whole sign-off
========================================================================

``make signoff`` was started on a fresh clone at commit a6deffd (pins inside
the die edge; otherwise the flow of R15) with eight threads,
``ROUTE_ALLOW_OVERFLOW=1``, ``ROUTE_ITERATIONS=6`` and
``ECO_ROUTE_ITERATIONS=3``. The detailed-route rounds were bounded so that
the pass ends within the session: the R15 route had stalled near 3,000
violations, and its 13th round alone took 22 minutes. A first start at
commit 3f8d1f2 with 30 rounds was stopped in its global route for that
reason, and to take the pin change.

The pass stopped once, in the ECO stage's detailed route, with DRT-1231 (a
pin with no access point: ``u_gain.g_set[2].g_zone[12].value[8]_reg/RESET_B``,
a cell that the repair had not touched). ``flow/eco.tcl`` was mended at
commit 44df947 (the wires of the named cell's nets are removed and the route
runs again), that file alone was taken into the clone, and ``make signoff``
was started again in the same clone with the same settings. Make's content
stamps kept synthesis to routing, and the ECO stage, finishing, the views,
the own checks and the sign-off run were rebuilt. A first restart pulled the
later placement change by mistake and was stopped before placement ended; the
placement inputs were restored to a6deffd and the stamps showed them
unchanged.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 40,487 standard cells and 8 macros, 277,285 um2, 4,659 flops
   * - placement
     - bands 48.7 / 73.9 / 46.4% (placement report); the floorplan check reads 30.8 / 71.5 / 40.7%
   * - clock tree (estimated)
     - setup +0.114 ns at ss, hold +0.047 ns at ff, 98 hold buffers (0.30%)
   * - global route after the tree
     - overflow 223, setup -9.036 ns at ss
   * - repair at global route, two rounds
     - -14.160 and -0.094 ns; fresh route overflow 246, -0.925 ns
   * - antenna repair, cells locked
     - -2.708 ns at ss
   * - detailed route, first route and 6 rounds
     - 53,777, 40,484, 39,587, 20,748, 11,948, 8,491 and 7,382 violations; extracted: setup -3.362 ns at ss, hold +0.011 ns at ff
   * - ECO repair on extracted parasitics
     - repair_design 1,061 slew and 177 capacitance violators to 143 and 11, setup -1.523 ns; repair_timing setup +0.065 ns, hold +0.063 ns; 108 cells added, 146 resized, 43,708 locked, wires of 460 nets removed
   * - ECO detailed route
     - first attempt stopped with DRT-1231 (6 nets' wires removed), second ran 3 rounds: 32,965, 27,448 and 26,481 violations in the router's count, 17,345 markers at the end; 22 minutes in all
   * - extracted after the ECO
     - setup -2.803 ns at ss, hold +0.057 ns at ff, 367 slew and 93 capacitance violators at ss
   * - GDS
     - written by KLayout with the SRAM views, 484 cells

The ECO's first attempt started its first round at 17,237 violations; the
second attempt, on the state that the interrupted first one left, counted
32,965 after its first round. Its repair held on the extracted parasitics (+0.065 ns)
but not through that re-route. The repair is sound; the route under it is
not finished.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - verdict
   * - floorplan (``scripts/check_floorplan.py``)
     - pass, utilization 48.29%, chains 643 / 643 / 642 x 5 / 163; fails on each of five broken copies, as it must
   * - four-state run of the synthesized netlist
     - pass, no unknown control output in 2,000 cycles; fails on an irq register without reset, as it must
   * - clocks (``scripts/check_clocks.py``, extracted)
     - fail: pix_clk skew 0.842 ns and insertion 3.818 ns at ss (limits 0.7 and 3.5); hclk 0.135 and 2.118 ns; hold buffers 131, 0.38% of cell area
   * - scan shift through all eight chains of ``final.v``
     - pass, 1,319 edges; fails with two flops swapped, as it must

Sign-off run
------------

``SIGNOFF FAIL flc (not signed off): 18 passed; failed: rtl, grid, ir; open:
routing, antenna, drc, lvs, slack, clocks, electrical``.

rtl, grid and ir failed only on their pending rows, which no longer matched a
miss: the register-by-register comparison, the rails and the IR drop pass on
this routed design. The three rows are removed.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - slack, func
     - setup at ss -2.803 ns (251 of 9,705 endpoints, 245.1 ns in all; ``u_line_delay.write_last_valid_reg`` to ``u_line_delay.u_line_a_b0.addr0[5]_reg``), at tt +2.848 ns, at ff +3.756 ns; hold +0.269 / +0.118 / +0.057 ns at ss / tt / ff; output setup at ss +0.218 ns (``hrdata[1]``); recovery +0.292 ns, removal +0.283 ns at ff
   * - slack, shift
     - setup +2.788 ns at ss (``st_word[16]_reg`` to ``irq_reg``); hold +0.057 ns at ff
   * - clocks
     - port skew 0.295 ns (pix_clk, limit 0.5) and 0.087 ns (hclk, limit 0.6) at ss; 49 of 4,659 clock pins over 150 ps at tt (worst 241 ps)
   * - electrical
     - 367 pins over slew at ss (worst 5.834 ns), 93 over capacitance; at tt 18 and 56, at ff 7 and 53
   * - routing
     - 7,779 router violations, 1,803 shorts, 0 opens of 42,179 signal nets, no net above met4
   * - antenna
     - 181 nets (worst ratio 4,504 on met3)
   * - drc
     - 2,338 violations (m1.2 1,182, m2.2 448, m4.1 302, m4.2 187, m3.2 65, m1.7 37, m2.7 21, nwell.2a 17, nwell.1 14, hvtp.1 14, hvtp.2 14, via4.1_b 12, m1.1 9, via4.1 6, ct.2 5, m2.1 4, m4.7 1)
   * - lvs
     - 200 shorts, vccd1 in 75 pieces, 29 and 302 wires touching the inner metal of the 32x256 and 8x1024 macros
   * - ir
     - 0.047% on vccd1 and 0.155% on vssd1 (2.8 mV), static, fed over the met5 pin shapes
   * - power
     - 74.22 mW at tt on test=workload: macros 49.89, clock 11.81, sequential 8.89, combinational 3.62, leakage 0.08 mW
   * - passed
     - design, size, structure, grid, equiv, crossings, placement, coverage, bench, macros, parasitics, corners, power, exceptions, constrained, sdc, gatesim, mutants, goals

Reading
-------

- Congestion decides this pass. The south band, 8 rows high, carried the AHB
  slave along 1,400 um: ``scripts/band_demand.py`` counts 182 nets across one
  point of it on the R15 tree, against 96 horizontal tracks on met1 and met3
  before adjustment. The router then ran nets straight over the lower macros
  (capacity 0), which the detailed router cannot follow. R17 takes the slave
  out of the band.
- Where the router's 7,779 violations stand (sign-off's list, binned by
  place): 6,425 in the middle band, 1,495 and 1,050 of them in the 100 um
  squares at x 0 to 100 um, y 500 to 700 um (the west opening between the two
  phasor RAMs, beside the pixel input pins and the RAMs' west-edge pins), and
  1,135 and 1,084 at x 600 to 700 um; 301 in the south band; 135 NS_Metal
  markers on met4 along x = 50.2 um, the west edge of the phasor RAMs. The
  middle band stands at 73.9% after placement; the sign-off tool's notes on
  closing (``signoff help closing``, "sky130hd at size") report that a final
  68% on met1 to met4 routed clean and 74% did not. So the
  non-convergence has a second cause besides the south band: the middle
  band's density and the pin crowd at the west opening.
- The worst setup path is again the slot A address counter in the north
  band, fed from the middle band across the upper macro row.
- The clock-slew misses sit on flops whose clock nets are among the shorts.
- DR-15 was not judged again on this run.
