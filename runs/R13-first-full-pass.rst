R13 first full pass
===================

The R12 placement was taken through the clock tree, routing, GDS and the whole
sign-off run, to see every check on the routed design however dirty. The
stages ran at commits 4d7c40d (placement, tree, global route) and 3f5d508
(detailed route, from the saved global-route database) with
``ROUTE_DIRTY=1``, which skips repair at global route and antenna repair and
stops detailed routing after ``ROUTE_ITERATIONS=5`` rounds. Finishing and the
views ran from the same scripts as ``make finish views``; the sign-off run
(``signoff run signoff/flc.toml -j 12``) and the project's own checks then
ran on the result. Placement, tree and routing ran on 5 and 14 threads.

Repair at global route was skipped because ``repair_design`` on the R12
tree had not finished its first pass over 41,651 nets after 45 minutes, and
antenna repair because the incremental route after its first 1,777 diodes
had not ended in 15 minutes. A repair in a session of its own, from the
placed-stage global route with its guides read back, stopped at once with
RSZ-0074 (no tree from the global routes of one net). These are the first
things to mend.

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - clock tree (estimated parasitics, no derates)
     - pix_clk skew 0.696 ns, insertion 3.296 ns at ss; setup +0.860 ns at ss, hold +0.061 ns at ff; 50 hold buffers (0.16%)
   * - global route after the tree
     - overflow 1,565; setup WNS -5.388 ns at ss
   * - detailed route, five rounds
     - 50,757, 37,384, 35,525, 16,863 and 9,148 violations, 6,286 at the end
   * - extracted, flow's own report
     - setup WNS -6.137 ns, TNS -426.69 ns at ss; hold +0.008 ns at ff

Sign-off verdicts (``build/signoff/full``)::

    PASS  lock design size equiv bench parasitics corners macros placement
          coverage constrained sdc exceptions power gatesim mutants goals
    FAIL  structure crossings grid electrical antenna rtl lvs drc ir record
    OPEN  routing slack clocks
    N/A   rebuilt frozen levels faults
    SIGNOFF FAIL flc (not signed off): 17 passed

After the interface ties, the crossings and the hresetn reset type were
entered (commits 7559cad and 1725b20), the whole run was repeated on the same
design with ``--record`` (``build/signoff/full2``), which wrote the figures
to ``runs/signoff.csv``::

    SIGNOFF FAIL flc (not signed off): 19 passed; failed: routing, ir, drc,
    lvs; open: rtl, grid, antenna, slack, clocks, electrical

The four failed groups have since joined ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func (ss / tt / ff)
     - -6.137 ns (365 of 9,719 endpoints, -384.6 ns in all) / +2.128 / +2.799 ns
   * - hold, func (ss / tt / ff)
     - +0.146 / +0.035 / +0.008 ns
   * - shift mode
     - setup +0.687 ns at ss; hresetn removal -0.587 ns at ss (8 endpoints), hold -0.086 ns at ff (one endpoint)
   * - worst setup path
     - ``u_pixel_in.since_sol[2]_reg`` to ``set_init_freq[13]_reg``: an unbuffered 0.60 pF net behind ``place1372`` and a nand2_1 into 0.29 pF (5.6 ns)
   * - outputs
     - hrdata -2.484 ns against the 10 ns budget
   * - clocks
     - clock-pin slew 460 ps at tt (limit 150) on 1,997 of 4,666 pins, the flops behind the clock gates; port-register skew 0.823 ns (limit 0.5)
   * - own clock check (extracted, no derates)
     - pix_clk skew 1.192 ns and insertion 3.983 ns at ss (limits 0.7 and 3.5); hclk 0.226 and 2.384 ns; hold buffers 0.16%
   * - electrical
     - 962 pins over 1.5 ns of slew at ss (worst 11.0 ns at an SRAM pin predriver input), 255 over their capacitance limit (worst 1.19 pF)
   * - routing
     - 6,063 router violations (2,736 met1 shorts, 1,435 met1 spacing)
   * - DRC
     - 2,912 violations (m1.2 1,170, m2.2 407, m4.1 302 and others)
   * - LVS
     - 259 shorts; vccd1 in 66 pieces; 2,427 wires touching the inner metal of the macros at their edges
   * - antennas
     - 367 nets
   * - power grid
     - 138 pins cut off from each rail, among them the SRAM pin inverters, so the IR drop analysis could not run
   * - power (typical)
     - 73.6 mW, of which macros 49.9 mW and clock 11.5 mW
   * - structure, crossings
     - failed on unlisted interface ties and crossings; both pass (7 of 7 each) after the entries of commit 7559cad
   * - rtl
     - hresetn was marked synchronous in ``design.json`` (fixed in 1725b20); 16 of 4,664 registers' next states differ from the RTL (``u_gain.node_kind``, ``node_data``), because synthesis recodes four state registers as FSMs
   * - wire length, vias
     - 1,727,608 um, 333,209

The own checks on the same design passed except the clock tree: the
floorplan check on the placed database (utilization 48.06%, bands 31.5 /
70.2 / 55.1%), the scan shift simulation through all eight chains of the
final netlist (1,321 edges, chains of 644, 644, 643, 643, 643, 643, 643 and
163 flops) and the four-state run (no unknown control output in 2,000
cycles after reset).

The grid check finds 138 pins cut off from each rail, among them the SRAM pin
inverters in the gap windows, and the smallest piece of vccd1 in LVS holds one
of them. The cause was not found in this run. The inverters are placed by
script with the row's site but not its orientation, and the window rows' rails
reach the grid only through the met4 pair in the middle of each gap; both are
to be checked. The broken rails also stopped the IR drop analysis. The clock gates drive their flops
without a buffer since R10, which breaks the 150 ps clock slew at typical.
The routed clock tree detours through the gaps to the south band (one leaf
driver of the south-east branch loads 0.57 pF), which puts the south band's
port registers 0.8 ns after the mean.
