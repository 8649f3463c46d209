R49: ring-stack via3 and antenna ratios on the streamed layout
==============================================================

R48's final layout broke two of the kit's rules that sign-off does not see:
via3.1 and via3.2 where the grid's via stacks meet the turned phasor RAMs'
own via3 at their ring corners, and the technology LEF's partial side-area
antenna ratios on about 35 nets once the layout is streamed with the macros'
metal and gates. A mutant of the tracker's pair count
(``else if (!(ps_valid))`` in ``flc_freq_tracker``) also passed every CI test.

R49 is a clean clone at e051a97 run with ``make finish NUM_THREADS=12``
(17:22 to 22:03), which reproduced R47 and R48 figure for figure: route stage
setup +0.125 / +0.143 ns on estimates, 119 markers after the first detailed
route, ECO passes +0.426 / +0.420 / +0.420 ns at ss and hold +0.086 ns at ff.
The finishing stage of that run already had the new ring keep-out (51f4a17).
The antenna stage (ef100c3) and finishing were then run by hand in the same
folder with the same commands and settings that make gives them, because make
in that folder would have started again from synthesis (see below).

Ring stacks
-----------

The stacks were dropped only over the RAM's met4 of other nets. At the ring
corners the RAM joins its met3 ring to its own met4 columns through via3
arrays, and the stacks' via3 fell on or beside them. ``flow/ring_keepout.py``
now keeps every stack 0.2 um clear of each via3 of the RAM in the ring band.
On a stream of R49's grid (``pdn.odb``, macros and grid only, stacks dropped
as finishing does), ``scripts/gds_drc.py`` over the eight macro windows:

===================  =====================================================
keep-out             markers
===================  =====================================================
met4 only (before)   74: via3.1 18, via3.1_a 36, via3.2 20, at (55.95,
                     41.77), (441.55, 41.77) um and the like
met4 and via3        0
===================  =====================================================

Finishing drops 80 via boxes of the stacks (72 before).

Antenna ratios
--------------

``scripts/gds_antenna.py`` reproduces the reported figures within about 2%,
always a little lower (the reported checker's side area is slightly larger):

=============================================  ================  ================
pin (net)                                      reported          R49, eco3
=============================================  ================  ================
u_line_b_b0.din0[1]_reg/SCD (scan_in_buffered_0)  12,050 / 4,869  12,038 / 4,869
u_freq_tracker.x[9]_reg/SCD (scan_in_buffered_2)  10,292 / 4,513  10,230 / 4,513
u_pixel_in.in_sol_reg/D (net73)                10,437 / 5,047    10,232 / 5,047
test_mode_input_buffer137/A (test_mode)         4,128 / 2,774     4,120 / 2,774
=============================================  ================  ================

Most of these nets already carry their driver and a diode from the metal in
question; the metal is simply long for one small gate (scan inputs from the
port buffers, the line-delay write data), so more diodes do not reach the
limit. The antenna stage gave 39 nets a buffer beside each input of the
piece and 2 nets two diodes:

.. code-block:: text

   ANTENNA round 1: 40 nets and metals over the limit on the streamed layout
   ANTENNA round 1: 39 nets, 2 diodes and 39 buffers added
   ANTENNA round 1: new cells legalized, the farthest 53.8 um from its pin
   ANTENNA round 2: 0 nets and metals over the limit on the streamed layout
   ANTENNA extracted: setup at ss WNS 0.437 ns
   ANTENNA extracted: hold at ff WNS 0.097 ns

The stage took about 40 minutes at twelve threads (22:04 to 22:43, database
written), of which 27 were its detailed route: each route of the changed nets
is a whole detailed route. A trial of the same stage on R49's ``route.odb`` (three threads,
one round) gave 42 entries before and none after.

Weaknesses
----------

- ``scripts/gds_antenna.py`` reads up to 2% below the reported ratios, and
  the stage repairs only what is over the limit by its own reading, so a net
  just under the limit there may still be over by the reported measure.
- The check and the stage judge li1 but do not repair it, and judge the
  cuts not at all; no li1 net was over here.
- make: a build folder made before the antenna stage existed is rebuilt from
  synthesis (GNU make 4.4 remade ``synth.odb`` "due to: unknown reasons" with
  ``antenna.odb`` missing). A clean checkout is not affected. Not mended.
- Rev B was not run on R49 (about 2.5 h with its own antenna stage); rev B's
  rows in ``signoff/pending`` are R48's.

Sign-off
--------

From the working tree against the locked limits (``signoff run
signoff/flc.toml -j 8 --record``, 22 minutes):

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 89 s
   PASS  slack        42 of 42 items passed, 345 s
   PASS  lvs          161 of 161 items passed, 1254 s
   PASS  drc          3 of 3 items passed, 1317 s
   SIGNOFF PASS flc: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.437 ns at ss, hold +0.097 ns at ff, 73.28 mW, IR drop 0.16%.
Own checks on the final database: ``make gds-drc`` 0 markers in 8 windows
(the injected copy fails), ``make gds-antenna`` 0 nets of 87,198 probed
inputs, clock check PASS (hclk 0.509 ns, pix_clk 0.512 ns skew at ss), scan
shift through the final netlist PASS. The mutant of the tracker's pair count
is caught by the new vector case ``early_sof`` (6,341 of 14,336 output pairs
differ on the mutated RTL); CI passed at 6226673 (35 min 16 s, three threads
beside the route stage).
