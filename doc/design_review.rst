Design review
=============

The plan was reviewed before design work by reading only the requirements and
the plan, working concrete cases through it and recomputing its budgets. Each
finding below has its failing case, its severity, the fix now in the
specification, and the bench run, assertion or flow check that would fail on the
fault. Bench runs are named by their plusargs (``test=...``).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - At 0.37 mm2 of cells a 190 um middle band holds 94% of the area, so it
       overfills while the outer bands sit near 4% and 13%.
     - serious
     - Band heights from the units' areas; phasor RAMs flush with the outer row
       edges; per-band density reported.
     - floorplan check (band density) at placement
   * - DR-02
     - About 165 nets plus 52 side-pin wires cross the south row through five
       gaps: 66% of the vertical tracks at the estimate, 96% at 10% less area.
     - serious
     - 16-bit frequency words, own address counters in the outer bands, gap
       widths from each gap's net count, AHB region at the widest gap.
     - global route of the placed design, worst cut at most 70% of gap tracks
   * - DR-03
     - SRAM address and mask pins allow 40 ps of transition; a band driver 130
       to 185 um away cannot meet it.
     - serious
     - An inverter of drive 12 or 16 within about 10 um of each pin, hold delay
       ahead of it.
     - sign-off slew check at ss on the routed design
   * - DR-04
     - With a synchronizer on ``hresetn`` a write in the first cycle after
       reset completes OKAY and is lost.
     - serious
     - ``hresetn`` resets the fabric domain directly and is timed as an input.
     - ``test=resets``: write in the first ``hclk`` cycle after ``hresetn``
   * - DR-05
     - A 2,048-pixel frame followed 16 cycles later by a 1,024-pixel frame
       overwrites the last row before it is read.
     - serious
     - Vertical blanking of at least two line periods; an early ``sof`` is a
       stream error. The ``sof`` after an error is ignored until row ``H-1``
       of a frame that ended normally has started.
     - ``test=errors``: size change at exactly ``3T``, and one at ``3T - 1``;
       after a frame-end error, ``sof`` while row ``H-1`` waits (rows of 521
       and 791 pairs) and at its start ignored, one a cycle later accepted;
       ``test=cases`` (``abort_walk``); line store assertion that no slot is
       written while row ``H-1`` waits
   * - DR-06
     - Bypass written mid-frame switches while the old frame's last rows leave.
     - serious
     - With DR-05's blanking the old frame has left before the next ``sof``,
       where all settings switch.
     - ``test=cases`` (``flicker_1024``): bypass frame checked bit for bit against the model
   * - DR-07
     - After the walk every level is 0, so the first pair divides by zero; a
       dark zone swings by 50% and dominates the tracker.
     - serious
     - The first pair after the walk loads the level only; dark zones add a zero
       phasor and get unit gain; the tracker ignores the first frame.
     - ``test=cases`` (``dark``): flat field unchanged after reset, dark zones among lit ones
   * - DR-08
     - 1,920-pixel lines with 64-pixel zones leave zones 30 and 31 empty.
     - serious
     - 32 zones must fit in the line; pixels beyond the 32nd zone use zone 31.
     - ``test=cases`` (``zones_1920``): 60- and 58-pixel zones at 1,920 pixels
   * - DR-09
     - ``hresetn`` inside the capture window loads a mix of old and reset bits.
     - serious
     - The held word has no reset and changes only while request and
       acknowledge are low; settings are resent after either reset. Each
       domain clears its handshake halves on the other domain's reset from a
       copy asserted on its own clock edges, so capture never falls between
       edges.
     - ``test=handshake``: each reset in each cycle of a transfer; ``test=minreset``;
       the reset-crossing check (``make check-crossings``), which fails on the
       netlist whose halves the other reset clears asynchronously
   * - DR-10
     - After ``pix_rst_n`` a ``sof`` arrives before the resent configuration.
     - serious
     - Pixels dropped and ``sof`` ignored until the configuration is held.
     - ``test=resets``: ``sof`` in the first cycle after the pixel reset
   * - DR-11
     - ``INIT_FREQ``, restart and ``LOOP_GAIN`` written within one frame: the
       restart is lost or repeats every frame.
     - serious
     - Settings committed by ``CTRL.update``; restart carried as a toggle.
     - ``test=cases`` (``restart``) and ``test=restarts``
   * - DR-12
     - With no flicker the loop integrates noise to a clamp.
     - serious
     - The word moves only while the fundamental exceeds a threshold; lock
       clears otherwise.
     - ``test=cases`` (``restart``: an all-dark frame holds the word and clears lock) and the model's full-size run
   * - DR-13
     - At 1,024 pixels, 32-pixel zones and 16 cycles of blanking, zone 31's node
       is written after the next pair's ``sol``.
     - serious
     - The NCO holds each pair's sines, cosines and node set until zone 31's
       node is written.
     - ``test=cases`` (``flicker_1024``): that timing, bit for bit against the model
   * - DR-14
     - A 1.6 core with fixed margins gives a 1.585 die.
     - minor
     - The die is exactly 1.6:1 with the margins inside.
     - floorplan check
   * - DR-15
     - The half-cycle read budget left out uncertainty, skew, OCV and setup.
     - minor
     - Stated in full, about 4.5 ns left.
     - timing report of the capture paths
   * - DR-16
     - Back-to-back setting writes straddle a ``sof``.
     - minor
     - ``CTRL.update`` commits the group.
     - ``test=cases`` (``restart``)
   * - DR-17
     - 1080p60 at 148.5 Mpixel/s alternates 1,111 and 1,112-cycle lines.
     - minor
     - The period may move by two cycles; the write lags the read by four.
     - ``test=workload`` and ``test=cases`` (``zones_1920``)
   * - DR-18
     - Pair 0 interpolated with the previous frame's last pair.
     - minor
     - Pair 0 uses its own nodes as the previous pair's.
     - ``test=cases`` (``phase_step``)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A bounded max delay with false hold on both reset inputs removes the
       removal check that the directly used ``hresetn`` needs.
     - serious
     - The exception covers only the reset inputs into the reset
       synchronizers; ``hresetn`` keeps recovery and removal at every ``hclk``
       flop with the 0 and 11 ns budgets.
     - sign-off timing (recovery and removal) in both modes
   * - R2-2
     - After a reset of one domain, loading ``INIT_FREQ`` depends on whether
       the number of earlier restarts was odd or even.
     - serious
     - The first word after either domain's reset always restarts, whatever
       its toggle.
     - ``test=restarts``: first word after a pixel reset and after ``hresetn``, with an odd and an even restart count
   * - R2-3
     - With the line period moving by two cycles, the end-of-frame row must
       start before the block knows that no line follows.
     - serious
     - Reads start four cycles after ``sol`` and writes eight; the last rows
       start at the same nominal cycle, decided when a later ``sol`` would
       break the period rule.
     - ``test=workload`` latency check with alternating periods; ``test=errors`` for a ``sol`` beyond ``T + 2``
   * - R2-4
     - Two restarts requested within one frame flip the toggle twice and cancel.
     - serious
     - The pixel domain compares each word with the previous received word and
       keeps a restart pending until ``sof``.
     - ``test=restarts`` (two restarts before one ``sof``)

Floorplan after the first synthesis
-----------------------------------

The first synthesis came out 26% below the plan's area estimate, which changed
the floorplan, so the new arrangement was reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - With 274,231 um2 of cells the 48% rule gives a core 1,864 um wide, but
       the 4 x 2 array in R0 and MX with five gaps needs 1,939 um.
     - serious
     - The phasor RAMs are turned by 90 degrees in the west column, which leaves
       102.8 um for the gaps.
     - floorplan check (utilization, aspect, orientations); runs R02 and R06
   * - R3-2
     - The turned phasor RAMs have their met4 rings parallel to the met5
       straps, so the grid cannot join them (PDN-0233).
     - serious
     - The macro grid also joins met3 ring segments to met5.
     - power grid stage, ``check_power_grid`` on both rails
   * - R3-3
     - Port-0 data of both phasor RAMs (66 nets) now runs along one gap.
     - serious
     - That gap carries nothing else and is the widest (26.22 um).
     - global route gap report, worst cut at most 70%
   * - R3-4
     - The outer bands need about 1% of the logic. At eight rows the placer
       spills other logic into them, and the nets back to the middle band
       overflow at global route over the macro rows.
     - serious
     - Outer bands sized from their own units and blocked except beside their
       pins; gap windows blocked around the pin drivers. Overflow 8,848 in R08
       and 4,279 in R09, still open.
     - global route overflow (22,112 in R06, 4,279 in R09)

Third review: node store and band crossings
-------------------------------------------

Run R16's route showed that the middle band was too full to route, so the
gain node store moved into the smoothed phasor RAM, and every signal between
bands was made register to register. Both change the plan after RTL freeze,
so the changed plan was reviewed before any RTL was written, by reading the
requirements, the plan and the existing RTL as a source of facts, without
simulation. The plan was then corrected as given in the fix column.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The smoothed RAM's port 1 pins land on three sides in R270: ``dout1``,
       ``clk1`` and ``addr1[0]`` face gap 1, ``addr1[7:4]`` gap 0, and
       ``addr1[3:1]`` and ``csb1`` the south core edge, where no driver can
       stand within 10 um. Gap 1 gains 16 to 20 nets.
     - serious
     - Both phasor RAMs line up with their rows of line macros, so the outer
       bands run past them and hold the port 1 drivers and tie cells. Nodes
       are 15 bits, read from ``dout1[14:0]`` alone at ``HARMONICS`` up to
       2, and captured by 15 flops in a gap 1 window beside the pins.
     - floorplan check and the pin-side report; global-route worst cut at
       most 70% in gap 1; sign-off slew on ``addr1``
   * - R3-2
     - With about 65,000 um2 gone, utilization in the frozen outline falls
       to about 38%, and the floorplan check holds 48% within 1%.
     - serious
     - The outline stays as frozen; the 48% rule sized it at RTL freeze.
       The floorplan check holds the frozen outline and reports the
       utilization, which the plan states.
     - floorplan check on the new netlist
   * - R3-3
     - A restart walk holds port 0 for 256 cycles while a node is pending;
       the next node overwrites it and ``pair_done`` comes late.
     - moderate
     - A restart or zone-width walk leaves the node words deselected, and a
       pending node is written in those cycles (at most 8 cycles of wait).
     - bench assertion on the pending node; restart runs against the model
   * - R3-4
     - Sets can share a word, and nothing in the plan kept port 0 and port 1
       off one word in the same cycle.
     - moderate
     - The margin (more than ``W + 60`` cycles) is stated, and a bench
       assertion checks the rule.
     - bench assertion on ``u_smooth_ram``
   * - R3-5
     - The row-start read must reach ``addr1`` a cycle earlier; for row
       ``H-2`` its decision is combinational from the input register.
     - moderate
     - Between rows port 1 holds the next row's zone 0 address, with the set
       from a register, so ``D`` stays 9.
     - ``test=cases`` and ``test=workload`` against the model
   * - R3-6
     - Synthesis merges the two slots' band copies, which are loaded alike,
       so one copy would drive both outer bands.
     - moderate
     - The copies are kept apart, and a check after synthesis finds each
       crossing net's driver and loads in their bands.
     - crossing check on the synthesized netlist
   * - R3-7
     - Stale figures: the row write is at ``+9`` with the band stage, the
       smoothed RAM is busy 13 of 16 cycles, 15 SRAM clock pins are used,
       and the crossing rule needs its exceptions.
     - minor
     - The figures and the exceptions are corrected in the plan.
     - bench assertion that a slot writes an address after its read
   * - R3-8
     - The half-cycle ``dout1`` budget is about 4.3 ns, and the new
       ``wmask0`` and ``addr1`` paths need hold buffers.
     - minor
     - Capture flops beside the pins; hold buffers count in the 6% and 8%
       budgets.
     - sign-off hold at ff in both modes; clock check's hold-buffer share

Status on the routed design
---------------------------

The first full pass (run R16) and the passes since the node store moved
(R21 to R28) settle four findings of the first review as follows. Each miss
stands in ``signoff/pending`` with its figure.

.. list-table::
   :header-rows: 1
   :widths: 8 50 42

   * - ID
     - result on the routed design
     - verdict
   * - DR-01
     - Band density after placement 35.1% north, 62.3% middle and 27.8%
       south by the floorplan check (run R28); the middle band reads 66.9%
       ahead of detailed routing, after the tree and every repair, with
       fill left out (R26 and R28). R16 stood at 73.9% after placement.
     - met: at most 65% after placement and 68% after the tree
   * - DR-02
     - Global route after the tree and repair ends at zero overflow in R26
       and R28, once the smoothed RAM's top edge and the north band's first
       row were moved off route cells without vertical capacity (record
       R23-R28). R28 reads zero overflow already after the tree. The gap
       cut report of ``make groute`` was not run on these databases.
     - overflow met; gap usage not measured since R17 (43.2%)
   * - DR-03
     - The 136 SRAM address and mask pins saw up to 0.248 ns of transition
       at ss in R16 (``u_line_a_b2`` ``addr0[7]``), against the kit's
       0.04 ns and the plan's estimate of 31 ps. The cause was the
       predriver standing beside its register, far from the drive-16
       inverter (0.909 ns into it). Since d93553d an inverter of drive 4 is
       fixed beside each drive-16 inverter; R26 places 126 of the 146
       pairs within 10 um of their pins (farthest 15.9 um). On R30's final
       database at ss (``make sram-pin-slew``, 72bc0c7) the 166 address and
       mask pins have a median of 0.079 ns. Three are over 0.1 ns, all on
       the smoothed RAM's ``addr0`` (worst 0.348 ns at ``addr0[4]``).
     - miss: 0.04 ns is not met by any sky130hd driver at ss, and the pins
       stand under the SDC's limit in ``[[timing.macro_pin]]``
   * - DR-15
     - The half-cycle capture paths, read from the R13 routed database with
       its extracted ss parasitics, have 4.51 ns of slack from the line
       macros, 4.32 ns from the raw RAM and 1.69 ns from the smoothed RAM.
       The last runs through seven wire buffers to ``sm_word[24]``, which
       is not beside the macro.
     - met
