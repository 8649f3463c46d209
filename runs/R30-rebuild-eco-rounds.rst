R30 rebuild, ECO in rounds and gate-level minimum resets
========================================================

R30 rebuilds the design from a clean build folder, since the build folders
of R29 were lost with the machine. It runs ``make signoff NUM_THREADS=12
ROUTE_ITERATIONS=24 ECO_ROUTE_ITERATIONS=16 SIGNOFF_FLAGS=--record`` in a
clone of da5a8f2. The ECO stage of d2242cc and the bench of 900b2f0 were
taken into the clone before their stages started. Synthesis, floorplan and
placement read the same files as R29's, and the tie cells shared between neighbouring pins
(d4663ce) came after R30's placement and are not in it.

Route stage
-----------

The route stage repeats R29 exactly on twelve threads.

The route stage repeats R29's figure for figure on twelve threads: setup
-6.977 ns at ss on the fresh global route and +0.021 ns after antenna repair,
158 markers after the first detailed route, three antenna rounds of 147, 26
and 17 nets, and -0.400 ns (TNS -1.717 ns) extracted, with 622 slew and 132
capacitance violators. It took 3 h 35 min, from 14:41 to 18:16, with CI and
shorter runs beside it.

Gate-level minimum resets
-------------------------

All four ``test=minreset`` runs of R29's gate-level simulation stopped on the
final netlist, and the synthesized netlist passed. R30's placed netlist
(``signoff run ... -D build=trialP --only gatesim``, with ``place.odb`` as
the final database) stopped at the same time, 575.847 us, so the cause lies
before the clock tree. The SRAM models were made to print their pins at each
rising edge from 560 to 576 us, in both netlists. They agree until
575.753 us, when every macro's selects and addresses in the placed netlist
take new values at every edge, while the synthesized netlist stays idle:

.. code-block:: text

   575793000 u_line_a_b0  csb0=0 addr0=27  csb1=0 addr1=25
   575807000 u_line_a_b0  csb0=0 addr0=268 csb1=0 addr1=32
   575847000 u_line_a_b0  csb0=0 addr0=0   csb1=0 addr1=0    (the collision)

That is the bench's scan shift at the end of ``test_min_resets``, which sets
``scan_en`` for 40 cycles with ``test_mode`` high. The synthesized netlist has
no chains, so the shift changes nothing there. On the netlist with chains the
RAM pins follow the chained flops and the model's collision check fires. The
bench already judges nothing during the shift, so it now turns the models'
collision check off for the shift as well and on again once both resets are
released (900b2f0). The integration notes state that the SRAMs are live
during shift and lose their contents. On the placed netlist, gatesim then
passed 24 of 24 runs.

ECO stage
---------

R29's -1.957 ns came from repair buffers on the smoothed RAM's read data nets
that legalization moved up to 431 um after repair had judged them. The ECO
stage now repairs and legalizes in rounds, estimates the nets of every moved
cell again and recomputes the delays (da5a8f2), and it lifts the placement
blockages of the gap windows and the outer rows for its legalization, keeping
the full-width strip above slot A (d2242cc):

.. list-table::
   :header-rows: 1

   * - round
     - cells added, resized
     - moved over 20 um, farthest
     - after legalization
   * - 1
     - 100, 64
     - 86, 206.4 um (``wire4893``)
     - setup +0.053 ns, hold +0.053 ns, 111 slew, 26 cap
   * - 2
     - 120, 64
     - 20, 180.0 um
     - the same, 18 cap
   * - 3
     - 128, 64
     - 8, 179.5 um
     - the same, 18 cap

The ECO route (16 rounds) went from 3,415 markers to 87, the first patch pass
took 8 NS Metal markers, an 8-round touch-up route followed, and the second
pass patched 3. Extracted after the ECO, setup at ss is -0.206 ns (TNS
-0.605 ns, four endpoints in ``u_demod.g_lane[0].partial_high``, from
``u_demod.job_slot[2]_reg``), against -1.957 ns in R29, and hold at ff is
+0.052 ns. The smoothed RAM's read path is no longer among the misses.

The router's checker afresh on the final database read 119 markers: 86 NS
Metal on met4 at the phasor RAMs' edges and 33 spacing (35 on li1, 84 on
met4, no short). R29 had 84, with 24 shorts. The shorts at the raw RAM's
tied ``addr1`` pins are gone, but the second patch pass skipped places that
it had patched before in the session, so accesses that the touch-up route
made thin again stayed thin. Patching from the checker's own report and
checking again, in a separate session on the final database, gave 47
markers (35 li1 spacing, 7 met4 spacing, 5 NS Metal). The finish stage now
does that (0cf7790), which R30 itself does not include.

Sign-off
--------

``signoff run signoff/flc.toml -j 12 --record``: SIGNOFF OPEN, 21 groups
passed, gatesim among them (24 of 24 runs on both netlists). Open:

.. list-table::
   :header-rows: 1

   * - group
     - finding
   * - routing
     - 84 router violations: 81 NS Metal on met4 at x 49.755 um, 3 met4
       spacing between ``sram_pin_tie_net_4``, ``_6`` and ``_7`` at the raw
       RAM (y 1100.1 to 1100.8 um)
   * - drc
     - 170: 166 ``m4.1`` (the thin accesses above) and 4 ``m4.2``
   * - lvs
     - 163 of 165: 14 wires touching a 32x256 RAM's inner met4 (x 55.94 and
       440.92 um), and 2 supply shorts at ``place3518`` (x 783.84, y 531.76 um),
       where ``vccd1`` and ``vssd1`` meet ``net3879``, ``net3721``,
       ``net4382`` and ``net3881``
   * - slack
     - setup -0.206 ns at ss in func, 4 of 6,864 endpoints, TNS -0.605 ns;
       hold met everywhere (+0.052 ns at ff)
   * - clocks
     - clock-pin slew 420.73 ps at tt (``u_ahb_regs.data_index[2]_reg/CLK``),
       15 of 3,281 pins over 150 ps; skew 0.798 ns
   * - electrical
     - 173 slew pins at ss (worst 2.58 ns at antenna diodes), 53 capacitance
       pins (``fanout4878`` 174.7 fF; the smoothed RAM's ``dout0`` pins
       73.4 fF against their 27.56 fF); four ``scan_in`` ports reach logic
       with no buffer
   * - antenna
     - 47 nets (worst ratio 726.79 on ``u_demod.u_raw_ram.dout0[10]``)

The own checks: floorplan, bands after the tree (middle 66.9%), crossings,
four-state and the scan shift through the final netlist passed.
``check_clocks`` failed: pix_clk skew 0.798 ns and insertion 3.624 ns at ss
(limits 0.7 and 3.5), hold buffers 0.23% of the cell area.

Rev B from R30
--------------

``make signoff`` went on to rev B's ECO (``eco/revb.tcl``) on a copy of
R30's final database. With 60 ps of hold uncertainty it read -0.206 ns setup
at ss, +0.032 ns hold at ff and 4,991 slew violators against the 1.0 ns rule
on rev A. Repair added 96 cells and resized 429, with the clock tree's 461
nets held, and reached setup +0.054 ns at ss, hold +0.043 ns at ff and 200
slew and 27 capacitance violators, on placement estimates for the changed
nets. The wires of 1,305 changed nets were removed and routed again. That
ECO route stood at 687 markers after 23 rounds when the session had to land,
so rev B has no routed database, no extraction and no sign-off from R30.

Reading
-------

- The rounds with blockages lifted cut the farthest move from 431 to 206 um
  and the worst setup from -1.957 to -0.206 ns. The slack that the rounds
  read after legalization stayed at +0.053 ns, so the remaining miss comes
  from the ECO route's wires, not from the moves, and was not traced.
- The pin edge patches work when they read a fresh report. Within the ECO
  they must not skip a place patched earlier once a route has run since;
  the finish stage's pass covers that.
- The tie-net shorts of R29 became three met4 spacing markers; sharing one
  tie net between those pins (d4663ce) is the fix for the next run.
- The clock tree is the same as R29's, so skew, insertion and the tt slew at
  the AHB registers stay open. The LVS supply shorts, the li1 markers and the
  ``scan_in`` port buffers are new findings and were not traced.
