R50: the old pair's settings and the tracker's pair count, laid out again
=========================================================================

After a stream error inside a frame and a ``sof`` accepted soon after it, the
old frame's last pair was finished in the demodulator with the new frame's
``A`` (and judged dark with its ``W``), and a zone 31 of that pair leaving the
demodulator in the frame start's cycle was counted as the new frame's first
tracker pair. The RTL mend (bc401ef) needs a new layout, and this run also
carries the antenna check's 98% margin (f25f347). This record covers what ran
in the session that started it; the run was stopped unfinished.

RTL and tests
-------------

- bc401ef: each zone event takes ``A`` and ``W`` of the frame whose pixels it
  summed (an event in a frame start's cycle takes the settings of the cycle
  before); the level job and the phasor job carry them. ``ps_valid`` is low
  for a zone 31 in a frame start's cycle. The other settings read at run
  time: the zone statistics read ``W`` and the green phase as the pixels
  arrive, before the frame start; the smoother and gain read none; the
  tracker reads KP and KI only in the run of a frame that ended normally;
  the correction takes width and bypass delayed with the rows.
- Cases ``error_avg`` and ``error_track`` (73d2fc7), run with
  ``scripts/error_sof_bench.sh`` at HARMONICS 1 and 3 on the RTL of d6a80d9
  and on the mended RTL:

  ==============  =============================================  ==============
  case            RTL before bc401ef                              mended RTL
  ==============  =============================================  ==============
  error_avg, 1    fails: output pair 3531 (row 6) 0x67871e for    24,064 pairs
                  0x67771e                                        match
  error_avg, 3    fails: output pair 3528 (row 6) 0x73b684 for    24,064 pairs
                  0x73a684                                        match
  error_track, 1  fails: status line 3, TRACK_FREQ 21329 for      passes
                  21027
  error_track, 3  fails: status line 7, TRACK_FREQ 28113 for      passes
                  28263
  ==============  =============================================  ==============

  ``error_track`` needs the old pair's zone 31 to leave the phasor stage in
  the frame start's cycle, which happens for a line-start error ``k`` pairs
  into row 4 and a ``sof`` ``d`` cycles later with ``k + d = 10`` at
  HARMONICS 1 and 14 at HARMONICS 3 (read in a bench run of the unmended
  RTL with those cycles printed); its four cuts hold two of each.
- ``W``: no case shows its use. The dark test of the old pair's zones comes
  after the frame start only for a ``sof`` within about three cycles of row
  3's last pair (a blanking error), where no output row is in progress; a
  changed ``W`` always runs a walk that clears the levels and phasors before
  the new frame's first zone event. A case with zones 30 and 31 between the
  two dark limits and ``ZONE_WIDTH`` 32 to 36 at line-start errors passed on
  the unmended RTL too and was not kept.
- ``make error-sof``: 12 of 12 runs pass (a12bd4b's tree); the bench group
  16 of 16 (its runs 44 s in all). CI passed at a12bd4b (clean clone, empty
  HOME, three threads beside this run's route stage, 32 min 21 s).

Antenna margin
--------------

``scripts/gds_antenna.py`` now lists each ratio from 98% of its limit
(``--margin``, default 0.98), for ``make gds-antenna`` and the antenna stage
alike. On R49's final GDS it lists 3 nets between 98% and 100%:
net68 (u_pixel_in.in_data[6]_reg/D) 4,858 against 4,869 (99.8%), net4940
4,162 against 4,200 (99.1%), net4847 4,449 against 4,513 (98.6%); none over
100%. The antenna case still lists its bare inverter (485.6%).

Layout
------

Clean clone at f25f347, ``make finish NUM_THREADS=12`` from 02:59.

- Synthesis: 36,855 cells (36,847 standard cells and 8 macros), 35,623 logic
  cells without buffers and ties, 3,317 flops, 229,204 um2 (R49: 36,336
  standard cells, 3,283 flops).
- Placement: setup 0.000 ns at ss; bands north 35.4%, middle 62.5%, south
  27.2%. Tree: setup +0.324 ns at ss, hold +0.074 ns at ff.
- Route stage (03:11 to 06:55): global route -15.407 ns at ss before repair,
  repair rounds -0.414 / +0.062 / +0.054 ns, +0.009 ns after the antenna
  diodes (R49: +0.125 / +0.143); 500 markers after detailed routing (R49:
  479); extracted setup -0.264 ns, TNS -1.519 ns at ss, hold +0.074 ns at ff
  (R49: +0.144 / +0.083).
- ECO passes (06:55 to 08:13), extracted at ss and ff:

  ======  ==========================  ============  =====================
  pass    setup at ss                 hold at ff    slew / cap violators
  ======  ==========================  ============  =====================
  eco     -0.122 ns (TNS -0.122 ns)   +0.082 ns     10 / 2
  eco2    -0.107 ns (TNS -0.115 ns)   +0.082 ns     0 / 0
  eco3    -0.088 ns (TNS -0.088 ns)   +0.083 ns     0 / 0
  ======  ==========================  ============  =====================

  R49 read +0.426 / +0.420 / +0.420 ns. Setup is missed by 88 ps after the
  third pass. The worst endpoint was not read in this session; the pass's
  setup-skew report names u_zone_stats.zone[2]_reg to the clock gate of
  u_zone_stats.g_first[7] (1.353 ns of setup skew with the gate's clock pin
  at 2.126 ns) and cfg_regs[10]_reg to u_cdc_config.held[10]_reg (1.618 ns).
- The antenna stage had started when the session's time ran out and the run
  was stopped; the antenna stage, finishing and sign-off of this RTL remain.
  ``eco3.odb`` and the stages before it are kept in the run's folder; make
  restarts from the antenna stage.

Rev B trial on R49
------------------

eco/revb.tcl (fece648) puts a buffer beside the driver of a net over a limit
whose loads include a split buffer, instead of splitting it again. Tried on
R49's final database (three threads, the commands of eco/revb.mk by hand),
extracted:

======  ============================  ============  =====================
pass    setup at ss                   hold at ff    slew / cap violators
======  ============================  ============  =====================
revb    +0.393 ns (3 driver buffers)  +0.075 ns     201 / 0
revb2   +0.468 ns (1)                 +0.074 ns     45 / 0
revb3   -0.180 ns (0), TNS -0.180 ns  +0.073 ns     11 / 1
======  ============================  ============  =====================

R48's rev B read +0.136 / -0.052 / -0.217 ns and 161 / 35 / 27. The mend
took away the stacked split buffers and gave the first two passes margin, but
the third pass again lost setup (+0.468 to -0.180 ns) while it took the slew
violators from 45 to 11; its path was not read. The trial's antenna stage had
started and was stopped with the session; nothing of it is signed off.
