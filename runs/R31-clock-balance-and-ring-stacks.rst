R31 clock balance, scan input buffers and phasor RAM ring stacks
================================================================

R31 is a whole ``make signoff NUM_THREADS=12 ROUTE_ITERATIONS=24
ECO_ROUTE_ITERATIONS=16 SIGNOFF_FLAGS=--record`` from a clean build folder.
Synthesis to placement ran at 8ba0a2b, the clock tree at 9f623e9. The ECO
files of 8cd8514 (``flow/eco.tcl``, ``flow/pin_patch.tcl``) and the
finishing files of 240f82e (``flow/finish.tcl``, ``flow/ring_stacks.tcl``,
``flow/ring_keepout.py``) were taken into the clone before those stages
started, and the pending rows of the sign-off without the LVS row. The
clone kept 9f623e9's ``backend.mk``, whose only difference is the list of
finishing inputs that the stamps hash. It is the first routed
run with the shared tie nets of d4663ce.

Clock tree
----------

R30's own check read pix_clk skew 0.798 ns and insertion 3.624 ns at ss on
its final parasitics. Reading the sinks' late arrivals by group showed three
causes:

- The gated flops were the latest group (median 3.435 ns against 3.181 ns
  for the other flops). The tree builder balances the gates' CLK pins
  against the flops, so the gate and its branch buffer came on top.
- The register tree had six buffer levels (251 leaves of about ten flops),
  and two leaves with dummy loads under one buffer were 0.15 ns later than
  the rest.
- The SRAM clock pins and the south band's leaves were the earliest
  (2.83 ns). The hclk leaf of ``u_ahb_regs.data_index[2]_reg`` was driven
  from the middle band to flops in the south band, 540 um away, which gave
  that pin 420.73 ps of slew at tt.

``flow/cts.tcl`` (9f623e9) now clusters up to 24 flops within 80 um (159
leaves, one level less), moves a flop more than 150 um from its leaf's
median to the nearest leaf of its root and a leaf driver more than 100 um
from its flops to their median, hangs an early SRAM clock buffer on its leaf
net, puts a clkbuf_4 ahead of a leaf that is more than 0.3 ns early (two
passes), and takes delay-chain stages off the head of the gates' tree while
the skew that the estimate predicts falls. On R31's placement:

.. list-table::
   :header-rows: 1

   * - tree, estimated parasitics at ss
     - pix_clk min / max
     - skew
     - hclk skew
   * - R30's script on R31's placement
     - 2.653 / 3.356 ns
     - 0.704 ns
     - 0.148 ns
   * - R31 (3 far flops, 6 leaf drivers, 6 SRAM buffers, 16 clkbuf_4, one
       delay stage out)
     - 2.708 / 3.175 ns
     - 0.467 ns
     - 0.425 ns

The gated flops gained 0.11 ns more than the others from the tree's
estimate to R30's final parasitics, and the balance adds that to them.

The cluster size was chosen from two trials of the tree step alone on R30's
placement: 30 flops in 100 um gave 123 leaves and 24 in 80 um gave 159, both
one level less than the default, with the latest estimated sink at 3.232
and 3.184 ns against 3.278 ns. Neither trial balanced the gated branches,
so both read more skew than the default (0.970 and 0.920 ns) until the
balance steps above were added.

Phasor RAM ring stacks
----------------------

R30's LVS found two supply shorts and 14 wires touching a 32x256 RAM's inner
met4. Both come from the SRAM grid's met3-to-met5 via stacks on the turned
phasor RAMs' rings. Each stack's met4 pad lands inside the macro, where the
GDS has met4 of its own: pin wires that run on 14.6 to 53.4 um past the LEF's
1.06 um pin stubs, and the ring's own via landings. The LEF covers all of it
with one obstruction, so neither pdngen nor the router's checker saw it.
Joining the merge lines of sign-off's extraction put 15 RAM pins on vccd1 and
14 on vssd1; the report names two nets per supply. The finishing stage now
reads the RAM's met4 over each ring segment from the macro's GDS
(``flow/ring_keepout.py``) and removes the stacks within 0.3 um of it
(``flow/ring_stacks.tcl``): 35 stacks, 70 via boxes, with 3 to 7 left on
every ring segment and both supplies connected by ``check_power_grid``.

Finishing trial on R30's ECO database
-------------------------------------

``flow/finish.tcl`` of 8cd8514 was run on R30's ``eco.odb`` in a scratch
build folder, and ``signoff run
signoff/flc.toml -j 3 --only lvs,routing,drc,grid,ir`` on the result:

.. list-table::
   :header-rows: 1

   * - group
     - R30 (its own finishing stage)
     - trial
   * - lvs
     - 163 of 165 items: 2 supply shorts, 14 inner-met4 touches
     - every item passes; the group fails only on its stale pending row
   * - drc
     - 170 (166 ``m4.1``, 4 ``m4.2``)
     - 10 ``m4.2`` at the raw RAM's tied ``addr1`` pins (y 1100 um)
   * - routing
     - 84 (81 NS Metal, 3 met4 spacing)
     - 12 met4 spacing between a patch and a neighbouring pin's wire
       (x 49.457 um)
   * - grid, ir
     - pass
     - pass

The router's checker run afresh gave 47 markers (35 on li1, 12 on met4, 5
of them NS Metal). Run a second time in the finishing session it read the
119 of the unpatched database again, because it keeps the shapes it read
first, so it now runs on the written database in a session of its own. The
``m4.2`` markers sit at R30's three tie nets, which one shared tie net
replaces from d4663ce on.

ECO trial on R30's route
------------------------

``flow/eco.tcl`` with the driver upsizing, 20% margins for
``repair_design`` and a 0.2 ns setup margin was run on R30's routed database
on three threads. Upsizing alone, tried first on R30's final database, took
the routed violators from 226 to 185 pins, and ``repair_design`` at 20%
margins to 43. In the ECO the rounds ended at +0.354 ns setup at ss and
+0.053 ns hold at ff on estimates, with 34 slew pins left: the scan-enable
branch into ``u_line_delay`` in the south band and the ``test_mode`` port
net with 11 antenna diodes, whose drivers were at their largest size. The
ECO route ended 16 rounds at 119 markers (89 NS Metal). Its antenna rounds
then stopped: ``repair_antennas`` crashed (signal 11 in
``GlobalRouter::mergeSegments``) after the ECO's incremental global route,
and a session that only read R30's ECO database, routed incrementally and
repaired crashed the same way. The antenna rounds were taken out again
(8cd8514), so the ECO still repairs no antennas.

Route and ECO
-------------

The route stage reached zero global-route overflow, -0.262 ns setup at ss
after antenna repair, 154 markers after the first detailed route (R30: 158),
three antenna rounds of 138, 32 and 18 nets, and 597 markers at its end.
Extracted, setup at ss was -0.187 ns (TNS -0.577 ns; R30 -0.400 ns) with
618 slew and 123 capacitance violators.

The ECO's repair rounds went from -0.187 to +0.211 ns setup at ss on
estimates, with hold at +0.051 ns at ff. ``repair_design`` at its margins and
the upsizing left 54 slew pins. Legalization moved cells at most 225.8 um in
round 1 and 148.8 um in round 3. The wires of 655 changed nets were routed
again, 1,383 markers to 104 in 16 rounds; three patch passes took 81, 99 and
98 NS Metal markers, each pass reading only its own route's markers.
Extracted after the ECO:

.. list-table::
   :header-rows: 1

   * - after the ECO, extracted
     - R30
     - R31
   * - setup at ss (func)
     - -0.206 ns, TNS -0.605 ns
     - +0.118 ns, TNS 0
   * - hold at ff
     - +0.052 ns
     - +0.050 ns
   * - slew / capacitance violators (ECO's own count)
     - not counted
     - 118 / 43
   * - router's checker afresh on the ECO database
     - 119 (86 NS Metal)
     - 46, no NS Metal

The finishing stage removed 70 via boxes (35 ring stacks) and patched
nothing more.

Clock tree after routing
------------------------

``check_clocks`` on the final database still fails, by less:

.. list-table::
   :header-rows: 1

   * - at ss, final parasitics
     - R30
     - R31
   * - pix_clk min / max
     - 2.826 / 3.624 ns
     - 2.847 / 3.593 ns
   * - pix_clk skew (limit 0.7 ns)
     - 0.798 ns
     - 0.746 ns
   * - hclk skew
     - 0.397 ns
     - 0.655 ns
   * - hold buffers
     - 0.23%
     - 0.25%

The estimate at the tree read 2.708 to 3.175 ns. The latest sinks are now
two SRAM clock pins that the balance moved onto their leaf
(``u_line_a_b0`` ``clk0`` at 3.593 ns, ``u_line_b_b2`` ``clk0`` at
3.584 ns), then the line A write registers at 3.535 ns; the earliest are
the south band's line B write registers at 2.847 ns. From estimate to final
the SRAM pins on a leaf gained about 0.4 ns, more than the flops, so the
balance should judge them with that allowance. hclk's skew grew because the
moved leaf drivers put long nets above the leaves; it is within its limit.

Sign-off
--------

``signoff run signoff/flc.toml -j 12 --record``: SIGNOFF FAIL, 22 groups
passed, LVS (170 of 170 items), gatesim (24 of 24), equivalence, IR drop
(0.12% worst rail) and power (72.42 mW) among them. Setup is +0.133 ns and
hold +0.050 ns; the slack group failed only because its pending row had
nothing left to cover, and the row is removed. Open:

.. list-table::
   :header-rows: 1

   * - group
     - finding
   * - routing
     - 16 met4 spacing markers between the smoothed RAM's obstruction and
       pin patches at x 50.295 um (``sram_pin_driver_net_140`` and others)
   * - drc
     - 15 ``m4.2`` at the phasor RAMs' west pins and the raw RAM's tied
       ``addr1`` pins, 1 ``npc.2`` at (683.18, 553.26) um
   * - clocks
     - 17 of 3,281 clock pins over 150 ps at tt, worst 380.72 ps at
       ``u_ahb_regs.data_index[3]_reg/CLK``
   * - electrical
     - 118 slew pins at ss (worst 2.949 ns at ``_65924_/C``) and 43
       capacitance pins (``u_gain.band[0]_reg/Q`` 468.4 fF); the port
       buffer item passes
   * - antenna
     - 50 nets (worst ratio 4516.33 on met4 at ``wire4394/A``)

The own checks: floorplan, bands after the tree, crossings, four-state and
the scan shift through the final netlist (8 chains, 925 edges) passed.
``check_clocks`` failed as above. ``make signoff`` then started rev B's ECO
on R31's final database; it had not ended when the session landed.

Reading
-------

- The ECO's margins turned setup from a miss into +0.133 ns, and its patch
  passes now take each route's own markers, which left no NS Metal marker.
- The ring stacks were the whole of the LVS fault; LVS passes.
- The clock balance helped less than the estimate promised, because SRAM
  pins on a leaf and the south band's leaves moved differently from the
  flops once routed. The hclk leaf of ``u_ahb_regs.data_index`` still
  reaches flops far from the rest: no leaf of its root lay within 150 um.
- The ECO repairs no antennas, and ``repair_antennas`` cannot run after its
  incremental global route. The remaining slew pins need buffering that
  ``repair_design`` does not see on its estimate (the scan-enable branch
  into the south band, the ``test_mode`` port net with 11 antenna diodes,
  whose buffer stands far from the pin).
