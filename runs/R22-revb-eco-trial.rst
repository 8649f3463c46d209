R22 rev B timing ECO, trial on the R16 routed database
======================================================

Rev B takes 60 ps of hold uncertainty on every clock in both modes, in place
of 40 ps, and a data slew limit of 1.0 ns, in place of 1.5 ns. It is a
timing ECO on rev A's routed database. ``make revb`` copies
``build/flc/final.odb`` with its netlist and both SPEF files into
``build/flc_revb/``, and ``eco/revb.tcl`` repairs the copy with rev A's
constraints and the margins of ``eco/flc_revb_func.sdc`` read over them. It
holds the clock tree's nets and buffers, frees the SRAM pin drivers for
buffering as routing does, runs ``repair_design``, setup and hold repair on
rev A's extracted parasitics, legalizes only new and resized cells, and routes
the nets whose pins changed. Rev A's ``flow/finish.tcl`` then writes the
DEF, netlist, GDS, LEF and SPEF, and ``eco/revb_finish.tcl`` writes ``final.sdc`` again with rev B's
margins.

Rev A is not signed off yet, so the trial ran on the R16 database (its
``final.odb``, ``final.v``, ``final.def``, ``final.gds``, ``final.sdc``,
both SPEF files, ``flc.lef``, ``scan_chains.txt`` and ``synth.v``, copied into
``build/flc/``). Its detailed route ended with 7,779 router violations, so
the DRC, LVS, antenna and routing misses below start from rev A's. The commands
were run at four threads (three for the sign-off runs beside a one-thread
check)::

    make -o build/flc/final.odb revb NUM_THREADS=4 REVB_ROUTE_ITERATIONS=3
    REVB_RESUME=1 make -o build/flc/final.odb revb NUM_THREADS=4 REVB_ROUTE_ITERATIONS=2
    make -o build/flc/final.odb -o build/flc_revb/final.odb check-revb NUM_THREADS=1
    signoff run signoff/flc_revb.toml --only timing,logic --out build/signoff/revb_trial -j 3
    signoff run signoff/flc_revb.toml --only layout --out build/signoff/revb_trial_layout -j 3
    signoff run signoff/flc_revb.toml -D build=flc --only timing --out build/signoff/revb_start_timing -j 1
    python3 scripts/check_clocks.py build/flc_revb/start.odb --threads 1 \
      --spef ss=build/flc_revb/start_ss_100C_1v60.spef --spef ff=build/flc_revb/start_ff_n40C_1v95.spef

The first ``make revb`` repaired and routed (three rounds), extracted, and
then stopped in its last report, because ``eco/revb.tcl`` had been edited
while OpenROAD was still reading it. Make deleted the unfinished
``eco.odb``, and the second command routed again from ``eco_global.odb``
(two rounds). The repair figures are from the first run, and everything after
the route from the second. The first run's script differs from commit f899ab6
only in the count of removed cells that it prints, which took in the fill.

Plan
----

``scripts/eco_sites.py`` reads the bands from the macro rows and counts the
free sites of rev A's database. Fill and decap count as free, and sites
under hard placement blockages do not, so the gaps between the macros are
closed apart from their pin drivers. The line-buffer read paths start at the
``dout1`` pins, which face the middle band, and the scan shift paths are spread
over all bands. Their buffers can go only into the middle band and the
windows of the outer bands. The north band has 388 free sites over its whole
length.

Under rev B's margins, rev A's database already met hold in both modes and
at every corner, with +0.037 ns at ff (sign-off on ``build/flc``, the last
command above). An OpenSTA session of our own on the start and final
databases with their SPEF files (``find_timing_paths -path_delay min -corner
ff`` from the ``dout1`` pins, to the ``SCD`` pins and to the SRAM inputs,
func mode, not kept in the repository) gave these worst hold slacks by
group:

.. list-table::
   :header-rows: 1

   * - group at ff, func
     - rev A
     - rev B trial
   * - line-buffer reads (``dout1`` to the capture flops)
     - +6.804 ns (``u_line_delay.dout_a[16]_reg/D``)
     - +6.801 ns
   * - scan shift (``SCD`` pins)
     - +0.037 ns (``u_zone_stats.first_sum[412]_reg/SCD``)
     - +0.047 ns
   * - SRAM inputs
     - +0.137 ns (``u_line_b_b0`` ``csb1``)
     - +0.145 ns

The read data is captured half a cycle after the SRAM's launching edge, so its
hold check is against the edge half a cycle earlier and keeps several
nanoseconds. The scan shift paths decide hold. Hold repair therefore needed
two buffers, and nearly all of the ECO's cells come from the 1.0 ns slew rule.

Repair
------

.. list-table::
   :header-rows: 1

   * - step (``eco_first.log``)
     - setup at ss
     - hold at ff
     - slew / capacitance violators
   * - rev A under rev B's margins
     - -2.803 ns, TNS -245.8 ns
     - +0.037 ns
     - 7,102 / 93
   * - ``repair_design`` (587 resized, 197 buffers in 813 nets)
     - -0.953 ns
     - +0.037 ns
     - 212 / 4
   * - ``repair_timing -setup`` (11 resized, 1 buffer)
     - +0.094 ns
     - +0.037 ns
     - 212 / 4
   * - ``repair_timing -hold``, margin 0.04 ns (2 buffers)
     - +0.094 ns
     - +0.043 ns
     - 212 / 4
   * - after the route, extracted (second run)
     - -6.684 ns, TNS -123.1 ns
     - +0.047 ns
     - 1,461 / 91

Sites taken by the ECO (``check-revb``, ``eco_sites.py`` on the start and
final databases):

.. list-table::
   :header-rows: 1

   * - band
     - sites
     - free in rev A
     - used by the ECO
   * - north
     - 3,192
     - 388 (12.2%)
     - 151 (38.9% of free)
   * - middle
     - 330,454
     - 65,969 (20.0%)
     - 4,619 (7.0%)
   * - south
     - 21,753
     - 8,343 (38.4%)
     - 606 (7.3%)
   * - gaps
     - 15,644
     - 0
     - 0

Beside the macro pins, within 20 um of each pin edge, the ECO used 387 of
899 free sites below ``u_line_a_b1`` (its ``dout1`` side), 152 of 583 below
``u_line_a_b0``, 97 of 1,097 below ``u_line_a_b2``, and 14, 2 and 6 of the
36, 13 and 63 free sites above the three slot A macros. The south band has
room to spare, and the north band is the tightest. Every change fitted
without a placement error.

Results
-------

Figures marked R16 are from that run's record. The others were measured
here, rev A's by the sign-off run on ``build/flc`` and ``check_clocks.py``
on ``start.odb``.

.. list-table::
   :header-rows: 1

   * - item
     - target
     - rev A under rev B's margins
     - rev B trial
   * - setup, func, ss
     - WNS and TNS 0
     - -2.803 ns, 251 endpoints, TNS -245.1 ns
     - -6.684 ns, 190 of 9,705 endpoints, TNS -122.2 ns (fail)
   * - setup, func, tt / ff
     - 0
     - +1.936 / +2.625 ns
     - +1.796 / +2.519 ns
   * - setup, shift, ss / tt / ff
     - 0
     - +2.788 / +6.094 / +7.548 ns
     - +2.580 / +6.007 / +7.441 ns
   * - hold, func, ss / tt / ff
     - 0 with 60 ps
     - +0.249 / +0.098 / +0.037 ns
     - +0.234 / +0.094 / +0.047 ns
   * - hold, shift, ss / tt / ff
     - 0 with 60 ps
     - +0.249 / +0.098 / +0.037 ns
     - +0.234 / +0.094 / +0.047 ns
   * - slew, data 1.0 ns, ss
     - none over
     - 7,102 pins, worst 5.834 ns; 284 at tt, 51 at ff
     - 1,461 pins, worst 6.468 ns at ``u_line_a_b0.addr0[7]_reg/D``; 180 at tt, 53 at ff (fail)
   * - capacitance, ss
     - none over
     - 93 pins
     - 91 pins (fail)
   * - clock pin slew at tt
     - 150 ps
     - 49 pins, worst 241 ps
     - 82 of 4,659 pins, worst 339 ps (fail)
   * - pix_clk skew / insertion at ss (``check_clocks.py``)
     - 0.7 / 3.5 ns
     - 0.842 / 3.818 ns
     - 0.922 / 3.896 ns (fail)
   * - cells added / resized / removed
     -
     -
     - 200 / 598 / 0
   * - cells moved
     - at most 3%
     -
     - 461 of 44,137 (1.04%)
   * - flops added
     - 0
     -
     - 0 (4,787 sequential cells before and after)
   * - hold buffers
     - under 8%
     - 131, 0.38%
     - 133, 0.38% of 350,112 um2
   * - equivalence with rev A's final netlist
     - proved
     -
     - pass: 4,659 registers, 70 outputs, 318 macro inputs, scan included
   * - frozen (logic, clock tree, ports, pins, pin order, outline, met5, via4)
     -
     -
     - pass, 0 changes; macros and whole supply grid unchanged (``check_eco.py``)
   * - IR drop
     - 2% per rail
     - 0.047 / 0.155% (R16)
     - 0.047 / 0.155% (pass)
   * - antennas
     - none
     - 181 nets (R16)
     - 193 nets (fail)
   * - routing
     - clean
     - 7,779 router violations (R16)
     - 16,821 markers after two ECO rounds, 2,464 met1 spacing in sign-off (fail)
   * - DRC (sign-off decks)
     - clean
     - 2,338 (R16)
     - 10,103, most of them m1.2 (6,097) and m2.2 (1,854) (fail)
   * - LVS
     - clean
     - 200 shorts, vccd1 in 75 pieces (R16)
     - 397 shorts, vccd1 in 75 pieces; the rest of the netlist compares (fail)

Reading
-------

- The repair reached the targets on rev A's parasitics (setup +0.094 ns,
  hold +0.043 ns against a repair margin of 40 ps over the 60 ps, 212
  slew violators)
  and lost setup in the re-route, as rev A's own ECO round did in R16
  (+0.065 ns to -2.803 ns). The worst path again ends in slot A's address
  counter (``u_line_delay.write_last_valid_reg`` to
  ``u_line_delay.u_line_a_b0.addr0[7]_reg``), next to the north band, where the
  detailed route of R16 had not converged. The router also rerouted clock
  wires there (the tree's cells are unchanged), which moved the latest
  pix_clk sink from 3.818 to 3.896 ns and raised clock pin slew at tt.
- The 212 slew violators left after ``repair_design`` lie on nets that kept
  rev A's wires, such as ``wire4600`` at 4.88 ns. ``repair_design`` judges them
  on placement estimates, which pass, while the extracted parasitics of
  their detoured routes fail. The rev A route has to converge first, or the
  ECO has to remove the wires of such nets before the repair.
- Hold in both modes and all corners, equivalence, the frozen table, the
  moved share, the flop count and the hold-buffer share pass. ``make
  check-revb`` exits 1 only on ``check_clocks.py``'s skew and insertion, and
  each of the five broken copies of ``check_eco.py`` fails, as it must. Every hold
  item has at least 47 ps of slack over the 60 ps uncertainty.
- Two ECO route rounds on top of an unconverged route more than quadrupled
  the DRC count (2,338 to 10,103) and doubled the LVS shorts. The 1,885
  rerouted nets need the rounds that rev A's own route needs, and the trial
  cannot show how the ECO's route behaves on a rev A route that is clean.

The decks ran with ``signoff run signoff/flc_revb.toml --only decks --out
build/signoff/revb_trial_decks -j 2``. Not run on the trial: the function
groups (the RTL and bench are rev A's), ``make signoff-revb`` as a whole,
and rev B's Liberty views, which ``make revb`` does not build.
