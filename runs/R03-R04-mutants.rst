R03 and R04 mutant draws
========================

The first mutant run (``signoff run signoff/flc.toml --only coverage,mutants``,
commit 20c2757) caught 24 of 30 mutants over all modules, one short of the bar
of 26, and 18 of 20 in control logic. The survivors named the gaps in the
bench::

    survivor 2 (all): rtl/flc_freq_tracker.sv:99: u_freq_tracker.lit_zones[3] stuck at 1 in 'lit_zones != 6'd0'
    survivor 7 (all): rtl/flc_cdc_config.sv:66: u_cdc_config.held[27] stuck at 0 in 'if (load) begin'
    survivor 8 (all): rtl/flc_pixel_in.sv:169: u_pixel_in.line_pairs[2] stuck at 0
    survivor 10 (all): rtl/flc_ahb_regs.sv:89: u_ahb_regs.data_index[0] stuck at 1 in 'data_index == IRQ_STATUS'
    survivor 27 (all): rtl/flc_freq_tracker.sv:123: u_freq_tracker.x[1] stuck at 1

No test had a frame with every zone dark, a ``KP`` with bit 11 set, a line
whose pair count has bit 2 set, a write to a read-only offset while an
interrupt was pending, or a phasor near the presence threshold. The restart
case gained an all-dark frame, ``KP`` = 2090 and two frames of 1,032-pixel lines
with one lit zone, and the register run writes every read-only and unmapped
offset. The design was not changed.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules
     - control
   * - R03 (20c2757)
     - 24 of 30, 80%
     - 18 of 20
   * - R04 (91b80c4)
     - 29 of 30, 96.7%
     - 18 of 20

The survivor left over all modules is the smoothed RAM's address bit 6 stuck at
0. The smoother writes each zone and reads it back at once, so an aliased
address changes no output that a test can see. Two control survivors remain:
``start_frame`` stuck at 1 on the green-phase setting in ``flc_pixel_in``, and
``test_mode`` stuck at 1 in ``flc_reset_sync``. The bench holds ``test_mode`` at
0, so it does not see the second one.

The first early sign-off run on the R02 placement failed its ``sdc`` check,
because the locked limits give no budget for the scan ports or for
``pix_rst_n`` in ``shift``::

    fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 5 more: no [[timing.port]] gives input_ns

The specification now budgets them (4 ns in and out, and 11 ns for
``pix_rst_n`` in ``shift``), and the early run passes: sdc 23 of 23,
constrained 19 of 19, exceptions 3 of 3.
