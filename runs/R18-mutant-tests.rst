R18 tests for the two control survivors of R04
==============================================

R04 left two survivors in control logic: ``test_mode`` stuck at 1 in
``flc_reset_sync`` and ``start_frame`` stuck at 1 on the green-phase setting
in ``flc_pixel_in``. No run changed ``test_mode`` while timing a reset
release, and no run committed a new green phase while a frame was in
progress, so neither fault reached a port. One bench run and one
vector case were added. The RTL was not changed.

Tests
-----

``+test=testmode`` (commit b6581ec) times the response to each reset release
in ``func`` and in test mode, with ``scan_en`` at 0. Every release is made at
the same place in the 40 ns pattern of both clocks, and every response is
read at the ports:

- ``hresetn`` alone, then ``TRACK_FREQ`` read in every ``hclk`` cycle until
  the pixel domain has sent its status again (``u_hrst_pix``)
- ``pix_rst_n`` alone, then ``CTRL`` read in every ``hclk`` cycle until
  ``UPDATE`` clears, which needs the fabric half of the configuration
  handshake out of reset (``u_prst_h``)
- ``pix_rst_n`` alone, then a two-row frame whose ``sof`` comes N cycles
  after the release. N is bisected between 200 and 400 for the first ``sof``
  that is accepted after the clear walk (``u_pix_rst``)

The synchronizers hold each release for two edges of their own clock, and
test mode passes the pin straight through. The run therefore requires the
``func`` response to come two ``hclk`` reads later at ``CTRL``, two cycles
later at the ``sof``, and one or two reads later at ``TRACK_FREQ``, since
two ``pix_clk`` cycles are 1.33 ``hclk`` cycles. It ends with a checked frame
back in ``func``.

.. list-table::
   :header-rows: 1

   * - response (true RTL, b6581ec)
     - func
     - test mode
   * - ``TRACK_FREQ`` after ``hresetn``
     - read 4
     - read 3
   * - ``CTRL.UPDATE`` clear after ``pix_rst_n``
     - read 7
     - read 5
   * - first accepted ``sof`` after ``pix_rst_n``
     - cycle 258
     - cycle 256

The vector case ``green_switch`` (commit 6ff86c1, ``model/gen_cases.py``)
has three 12-row frames of 1,024 pixels with 800 Hz flicker. The green phase
is committed at row 3 of frame 0 (0 to 1) and at row 5 of frame 1 (1 to 0).
Only the pixels that are green in each frame's own phase carry the scene and
the others are random, so statistics taken in the wrong phase for the rest of
a frame give other gains. The model applies each word at the next ``sof``,
and gives gains off unit in 34 of the 36 output rows. The case runs after
``phase_step`` in ``+test=cases +cases=restart,dark,phase_step,green_switch``.

Mutated copies
--------------

Each mutant was written into a copy of ``rtl/`` under
``build/hand/NAME/rtl`` and never committed. The bench was built with the
Verilator line of ``build/signoff/bench/bench/build.log.cmd``, pointed at the
copy and without the sign-off probe, and run as that folder's ``.cmd`` files
do, for example::

    build/hand/m1/obj/bench +verilator+seed+1 +test=testmode +period_ns=13.333
    build/hand/m2/obj/bench +verilator+seed+1 +test=cases +cases=restart,dark,phase_step,green_switch +period_ns=13.333

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - run
     - result
   * - true
     - none
     - testmode, cases
     - BENCH PASS, BENCH PASS
   * - m1
     - ``assign rst_out_n = 1'b1 ? rst_in_n : stages[1];`` in ``flc_reset_sync``
     - testmode
     - BENCH FAIL, 3 errors
   * - m1_pix
     - ``.test_mode (1'b1)`` on ``u_pix_rst`` only
     - testmode
     - BENCH FAIL, 1 error (``sof``)
   * - m1_hrst_pix
     - ``.test_mode (1'b1)`` on ``u_hrst_pix`` only
     - testmode
     - BENCH FAIL, 1 error (``TRACK_FREQ``)
   * - m1_prst_h
     - ``.test_mode (1'b1)`` on ``u_prst_h`` only
     - testmode
     - BENCH FAIL, 1 error (``CTRL.UPDATE``)
   * - m2
     - ``set_green`` loaded in every cycle instead of at ``start_frame``
     - cases
     - BENCH FAIL, 12 errors; ``restart``, ``dark`` and ``phase_step`` still match

The failing lines::

    m1:  ERROR 701533.333 ns, pix cycle 52615: hresetn release seen by the pixel domain: TRACK_FREQ returns at read 3 in func and 3 in test mode, expected 1 or 2 reads later in func
    m1:  ERROR 701533.333 ns, pix cycle 52615: pix_rst_n release seen by the fabric: CTRL.UPDATE clears at read 5 in func and 5 in test mode, expected 2 reads later in func
    m1:  ERROR 701533.333 ns, pix cycle 52615: pix_rst_n release in the pixel domain: first sof accepted on cycle 256 in func and 256 in test mode, expected 2 cycles later in func
    m2:  ERROR 1566866.667 ns, pix cycle 117515: output pair 1024 (row 2): sof 0 sol 1 data 0x5084f4, expected sof 0 sol 1 data 0x55f549
    m2:  ERROR 1837200.000 ns, pix cycle 137790: case green_switch: 18432 of 18432 output pairs seen, 17391 differ

Sign-off draw
-------------

``make function NUM_THREADS=2`` at b6581ec passed bench (12 of 12 runs),
coverage and mutants in 8.5 minutes. The draw comes from the expression text,
so it holds both survivors again, and both are now caught::

    91,control,caught,"test=cases,cases=restart,dark,phase_step,green_switch","rtl/flc_pixel_in.sv:265: u_pixel_in.start_frame stuck at 1 as the condition of 'end else if (start_frame) begin', in the logic of u_pixel_in.set_green"
    110,control,caught,test=testmode,"rtl/flc_reset_sync.sv:20: u_hrst_pix.test_mode stuck at 1 as the condition of 'test_mode ? rst_in_n : stages[1]', in the logic of u_pix_rst.rst_out_n"

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - R18 (b6581ec)
   * - mutants, all modules
     - 29 of 30 (R04, 91b80c4)
     - 29 of 30, 96.7%
   * - mutants, control
     - 18 of 20 (R04, 91b80c4)
     - 20 of 20
   * - lines
     - 99.9% (CI on ed5cc26)
     - 99.9%, 1,083 of 1,084
   * - branches
     - 99.5% (CI on ed5cc26)
     - 99.5%, 552 of 555
   * - bench runs
     - 11
     - 12, the most the bench allows

The twelve runs took 18.7 s of simulation in that run, against the 40 s that
the bench may use.

The survivor left over all modules is still the smoothed RAM's address bit 6
stuck at 0 (``rtl/flc_sram_256x32.sv:19``), explained in the R03 and R04 record.

Not checked
-----------

- The probe frames of the ``sof`` bisection are counted, not compared.
- Gate-level runs of the new run and case were not made.
