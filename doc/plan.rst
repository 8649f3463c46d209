Petrel-FLC specification
========================

The flicker corrector sits in the camera ISP between defect correction and HDR
merge. It takes the Bayer RAW stream two 12-bit pixels a cycle at 75 MHz, holds
two lines, measures the green level of each row pair in 32 column zones, tracks
the banding that a rolling shutter records under a flickering light, and
multiplies every pixel by a gain interpolated from per-zone gain nodes. The
block is one flat level, ``flc``, in sky130hd with eight OpenRAM macros from the
kit's SRAM library. Ports and registers are in the interface document
(``doc/interface.rst``); this document gives the behaviour, the arithmetic and
the physical plan.

Clocks, resets and modes
------------------------

=============  ===========================================================  =====================
name           kind                                                         figure
=============  ===========================================================  =====================
``pix_clk``    pixel clock                                                  13.333 ns in ``func``
``hclk``       AHB-Lite fabric clock, asynchronous to ``pix_clk``           20.0 ns in ``func``
``pix_rst_n``  pixel domain reset, active low, asynchronous assertion,      at least 60 ns low
               release through a reset synchronizer
``hresetn``    fabric domain reset, active low, released in step with       at least 60 ns low
               ``hclk``; resets the ``hclk`` flops directly
``func``       functional mode: ``scan_en`` = 0, ``test_mode`` = 0
``shift``      scan shift: ``scan_en`` = 1, ``test_mode`` = 1, both clocks
               40 ns from the tester
=============  ===========================================================  =====================

Setup uncertainty is 3% of each period (0.40, 0.60 and 1.20 ns). Hold
uncertainty is 40 ps at rev A and 60 ps at rev B. Setup is judged at
ss_100C_1v60, hold at ss_100C_1v60 and ff_n40C_1v95.

``hresetn`` is not synchronized again inside the block. The AHB slave must leave
reset in the same ``hclk`` cycle as the bus, so that a transfer in the first
cycle after reset is answered by logic that is out of reset. Its release is
therefore timed as an AHB input (recovery and removal at every ``hclk`` flop).
Each reset is also carried into the other domain through a reset synchronizer
(asynchronous assertion, two-stage release).

In ``test_mode`` the reset synchronizers are bypassed, so the tester drives the
resets of both domains from the pins, and every clock gate passes the clock
while ``scan_en`` is high.

What each reset does
~~~~~~~~~~~~~~~~~~~~

``pix_rst_n`` alone
  Clears the pixel domain: stream state, line slots, tracker, NCO and node
  store (every node to unit gain). The pixel outputs are low while it is
  asserted. After the release the raw and smoothed phasor RAMs are cleared by a
  walk of 256 cycles, which ends on the 258th ``pix_clk`` edge after
  ``pix_rst_n`` rises (the 256th in ``test_mode``, which bypasses the reset
  synchronizer). From then on a ``sof`` is accepted once the configuration is
  held, and one before it is ignored. The fabric sees the pixel reset through its synchronizer,
  clears its half of both handshakes and its copies of the status (lock flag and
  tracked frequency read 0, with no interrupt) on the third or fourth ``hclk``
  edge after the pin falls, and sends the configuration
  again once the reset has ended. The pixel domain drops every pixel and ignores
  every ``sof`` until it holds that configuration and the walk is done. AHB
  transfers during a pixel reset complete normally.

``hresetn`` alone
  Clears the fabric domain: registers to their reset values, interrupt low,
  both handshakes' fabric halves. ``hreadyout`` is 1 and ``hrdata`` 0 while it
  is asserted. The pixel domain sees it through its synchronizer, clears its
  half of both handshakes on the third or fourth ``pix_clk`` edge after the pin
  falls and keeps running on the settings in use. After the
  release the fabric sends its (reset value) configuration, which the pixel
  domain applies at the next accepted ``sof`` with a tracker restart, and the
  pixel domain sends its status again.

Both together
  Both domains start from reset, as after power-up.

Minimum length
  Each reset must stay low for at least 60 ns, which is three ``hclk`` cycles
  and four ``pix_clk`` cycles in ``func``. Every flop that a reset clears in
  its own domain is cleared asynchronously, and each synchronized copy stays
  low until two edges of its own clock after the pin rises, however short the
  pulse. The other domain's handshake halves are cleared from a second
  two-stage synchronizer on that copy, which asserts on a clock edge and needs
  the copy low for one clock period to catch it. 60 ns covers that in both
  domains with a wide margin for the pin's slew and the tester, and is far
  above the minimum reset pulse width of the flops (4.2 ns at ss with a 2.5 ns
  slew). The bench applies each reset at exactly this length.

Stream
------

Each ``pix_clk`` cycle with ``pix_in_valid`` high carries one pixel pair:
``pix_in_data[11:0]`` is the even column and ``[23:12]`` the odd one. ``sol``
marks the first pair of every line and ``sof`` the first pair of a frame,
together with ``sol``. ``sof`` and ``sol`` are read only when ``valid`` is high.
The stream has no ready.

The stream contract:

- A line is ``P`` consecutive valid pairs starting with ``sol``. ``2P`` (the
  line length) is even, 1,024 to 2,048 pixels, and constant within a frame.
- The line period ``T`` (``sol`` to ``sol`` within a frame) is at least ``P +
  16`` cycles and differs from the previous line's period by at most two cycles.
- A frame has an even number of lines, at least two.
- The next ``sof`` comes at least ``3T`` cycles after the last ``sol`` of the
  ending frame, with ``T`` that frame's last measured period (vertical blanking
  of two line periods or more).
- 32 zones fit in the line: ``32 W <= 2P``, with ``W`` the zone width.

A 1080p60 stream at 148.5 Mpixel/s gives lines of 1,111 and 1,112 cycles, which
the contract allows.

Frames
~~~~~~

An accepted ``sof`` starts a frame. A ``sof`` is accepted when the pixel domain
holds a configuration, no walk is waiting or running, the previous frame's rows have all
started, and it breaks no rule below. At an accepted ``sof`` the newest received
configuration becomes the frame's settings, so a frame never mixes settings.
Pixels outside accepted frames are dropped.

The block checks the contract and sets the stream error on:

============  ================================================================
rule          error when
============  ================================================================
line start    ``sol`` arrives while a line is still in progress, or a valid
              pair without ``sol`` arrives outside a line
line length   the first line's ``2P`` lies outside 1,024 to 2,048, or ``32 W >
              2P``; a later line's count differs from ``P``
blanking      ``T < P + 16``
period        ``T`` differs from the previous period by more than two
frame end     ``sof`` after an odd number of lines, or less than ``3T`` after
              the last ``sol``; ``sol`` without ``sof`` after the frame has ended
============  ================================================================

After an error the current frame ends at once. The output row in progress is
completed, no further output row starts, the tracker makes no update for that
frame, and the block waits for the next ``sof``. That ``sof`` is accepted
without the frame-end rules, which need a frame that ended normally. The error
is reported to the fabric as a sticky flag and an interrupt source.

A frame ends normally when no ``sol`` has come ``T + 2`` cycles after the last
``sol`` (the contract allows no later one). A ``sol`` at ``T + 3`` or later
therefore finds the frame ended and is a frame-end error, while the frame's last
two rows and its tracker run still happen. A ``sof`` that breaks a frame-end rule
is not accepted itself. The line period counter has 12 bits, so a period above
4,095 cycles breaks the period rule. A ``sof`` is taken as a ``sol`` too.

In a legal stream the next ``sof`` comes at least ``3T`` after the last ``sol``,
when row ``H-1`` has already started. The ``sof`` after an error is accepted
without the frame-end rules and can come earlier. If row ``H-1`` of a frame that
ended normally has not started by then, that ``sof`` is ignored with the rest of
its frame, without an error of its own. A new frame therefore never writes over
a row that is still to be read, and no row starts with the next frame's length
or settings.

Row-pair timing
~~~~~~~~~~~~~~~

Rows are numbered ``r = 0 .. H-1`` within a frame and pair ``n`` holds rows
``2n`` and ``2n+1``. Let ``s(r)`` be the cycle at which row ``r``'s ``sol`` is
presented at the input.

- Row ``r`` is written into line slot A or B. The slot toggles at every accepted
  ``sol``, across frames too, so row ``r+2`` always overwrites row ``r``.
- Output row ``r`` is read from its slot starting at ``s(r+2) + 4``, one address
  a cycle, and row ``r+2`` is written from ``s(r+2) + 9``, so that every
  address is read five cycles before it is overwritten.
- The last two rows of a frame have no row ``r+2``. Row ``H-2`` starts at
  ``s(H-1) + T + 4`` and row ``H-1`` one ``T`` later, with ``T = s(H-1) -
  s(H-2)``. The decision is taken at ``s(H-1) + T + 3``, the first cycle at
  which a later ``sol`` would break the period rule, so a row never starts
  twice.
- Every output row starts before the next accepted ``sof``, and the output row
  uses the settings of its own frame.
- Output rows are ``P`` consecutive valid pairs, ``pix_out_sol`` on the first
  and ``pix_out_sof`` on row 0's first.

Latency is ``s(r+2) - s(r) + D`` cycles from input port to output port for every
pixel, with ``D`` the fixed pipeline (read start, read capture and correction),
the same in bypass. ``D`` must be at most 16 and is 9: the read address is on
the macro at ``+4``, the data is captured at ``+6`` and the slot selected at
``+7``, and the multiply takes two stages to the output register at ``+9``. For the last two rows the nominal start
replaces ``s(r+2)``.

Zone ``z`` of pair ``n`` is complete at the end of zone ``z`` in row ``2n+1``.
The demodulator, smoother and gain run zone by zone behind it, one row ahead of
the output, so every node of pair ``n`` is written before output row ``2n``
needs it. With the least blanking the last zones of pair ``n`` are processed
after row ``2n+2`` has started, so the NCO holds pair ``n``'s sines, cosines and
node set until pair ``n``'s zone 31 node is written.

After a stream error the frame's last pair can still be in the estimation when
the next ``sof`` is accepted. The NCO keeps that pair (the held pair of the old
frame) until its zone 31 node is written, or for 255 cycles after the frame
start when its zones never all come (an error inside its second row); 255
cycles exceed the latency from a zone event to its node. A pair that has
started but is not yet held at that ``sof`` (the pair that the error cut short)
is dropped: nothing is taken into the held pair in the frame start's cycle, and
the new frame's pair 0 replaces it. The new frame's pair ``n`` thus always runs
with its own row phase and writes set ``n mod 3``.

The old pair's zones that are still in the demodulator keep the settings of the
old frame: each zone event takes ``A`` and ``W`` of the frame whose pixels it
summed (an event in the frame start's cycle is the old frame's, a later one the
new frame's), and its level and phasor steps use them. A zone 31 of the old pair
that leaves the demodulator in the frame start's cycle, or after it and before
the new frame's first zone event, is not counted as a pair of the new frame, so
the new frame's tracker run takes only the new frame's pairs.

A clear walk (for a restart or a new zone width) that an accepted ``sof`` asks
for begins in the first cycle in which the NCO holds no pair of the old frame,
at the latest 256 cycles after the frame start, and the ``sof`` of any frame
is ignored while it waits. The old frame's zone events and smoother sequences
thus finish and write their nodes before the walk clears the phasors, so the
output row in progress at the error is corrected with all 32 nodes of its pair.
The walk then ends at most 513 cycles after the frame start, before the new
frame's first zone event (zone 0 of row 1, at least ``T`` of 528 cycles after
the frame start). Bench assertions check that a walk begins with no zone job
in flight and that no zone event arrives during a walk.

Arithmetic
----------

Numbers are two's complement where signed. ``>>>`` is an arithmetic shift right
(floor), ``>>`` a logical one, and ``floor`` rounds toward minus infinity. The
reference model (``model/flc_model.py``) implements exactly this and the bench
compares against it bit for bit.

Settings
~~~~~~~~

A frame's settings are ``W`` (zone width, even, 32 to 64 pixels), ``A`` (the
averaging shift, 0 to 15), ``KP`` and ``KI`` (loop gains), ``bypass``,
``green_phase`` and the restart request, as the registers give them.

Zone statistics
~~~~~~~~~~~~~~~

In row ``r`` the green pixel of each pair is the odd column when ``green_phase
XOR (r & 1)`` is 1 and the even column otherwise. Pair ``c`` of a line (``c = 0
.. P-1``) belongs to zone ``z = floor(c / (W/2))``; pairs of zones 32 and above
are not counted. The zone sum of pair ``n`` is

``S(z, n)`` = the sum of the green pixels of zone ``z`` in rows ``2n`` and
``2n+1`` (``W`` pixels, 18 bits unsigned).

NCO and row phase
~~~~~~~~~~~~~~~~~

The NCO is a 32-bit phase accumulator ``acc`` that adds the 16-bit word ``F``
(zero extended) every ``pix_clk`` cycle. ``F`` changes only at an accepted
``sof``: to the tracker's newest word, or to ``INIT_FREQ`` on a restart, which
also sets ``acc`` to 0 in that cycle. With ``t`` counting input cycles,
``acc(t + 1) = acc(t) + F(t)`` mod 2^32 in every cycle, also between frames,
where ``F(t)`` is the new word from ``t_sof`` on. So ``acc(t_sof)`` still holds
the old word's sum, unless a restart sets it to 0.

The row phase of pair ``n`` is ``psi(n) = acc(s(2n))``. For harmonic ``k`` (1 to
``HARMONICS``) the table index is ``p = ((k * psi) mod 2^32) >> 22`` (10 bits),
and

- ``sin_k = SIN[p]`` and ``cos_k = SIN[(p + 256) mod 1024]``,
- ``SIN[i] = Q[i]`` for ``i <= 256``, ``Q[512 - i]`` for ``256 < i <= 512``,
  ``-Q[i - 512]`` for ``512 < i <= 768``, ``-Q[1024 - i]`` above,
- ``Q[i] = floor(16384 sin(2 pi i / 1024) + 0.5)`` for ``i = 0 .. 256``.

Demodulator
~~~~~~~~~~~

Each zone keeps a level word and ``2 HARMONICS`` phasor words in the raw phasor
RAM, at address ``{z[4:0], word[2:0]}``. Words 0 to 5 are ``I1, Q1, I2, Q2, I3,
Q3`` (signed 32 bits, scale 2^28), word 6 the level, word 7 is unused. The level
word holds ``EMPTY`` in bit 31 and the level ``L`` (unsigned Q18.8) in bits
25:0. The walk writes every phasor to 0 and every level word to ``EMPTY = 1, L =
0``. For each zone event ``(z, n, S)``:

1. ``EMPTY = 1``: write ``L = S << 8`` and ``EMPTY = 0``; keep the phasors. The
   zone is *unit*.
2. Otherwise, with ``N = (S << 8) - L`` (signed 27 bits):

   - The zone is *dark*, and *unit*, when ``L < W << 12`` (a mean green below
     16). Then ``e = 0``.
   - Otherwise ``|e| = 32767`` when ``|N| >= 2L``, else ``floor(|N| * 2^14 /
     L)``, with the sign of ``N`` (signed Q1.14).
   - ``L' = L + (N >>> A)``.
   - For each harmonic: ``x = e * cos_k``, ``y = e * sin_k`` (32 bits), ``I' =
     I + ((x - I) >>> A)``, ``Q' = Q + ((y - Q) >>> A)``.

The zone's phasors after this step (updated or kept) go to the smoother with
its unit flag. Over the 32 zones of each pair the demodulator sums ``I1`` and
``Q1`` (after the step) and counts the zones that are not unit. The tracker uses
these sums from the last pair of each frame.

Smoother
~~~~~~~~

For every phasor word, ``s(z) = (r(z-1) + 2 r(z) + r(z+1)) >>> 2`` in 34 bits,
with ``r(-1) = r(1)`` and ``r(32) = r(30)``, written to the smoothed phasor RAM at
the raw RAM's addresses. The unit flag is not smoothed.

Gain node
~~~~~~~~~

For zone ``z`` of pair ``n``, from the smoothed phasors and pair ``n``'s sines
and cosines:

- ``B = sum over k of ((sI_k >>> 12) * cos_k + (sQ_k >>> 12) * sin_k)``
  (signed, 40 bits), ``b = B >>> 13`` (banding, scale 2^16), ``D = 65536 + b``.
- ``g = 32767`` if ``D <= 32768``, ``8192`` if ``D >= 131072``, else
  ``floor(2^30 / D)`` limited to 8192 .. 32767.
- The node is 16384 for a unit zone, else ``g`` (unsigned Q2.14, gain 0.5 to
  2.0).

Nodes are kept in three sets. Pair ``n`` writes set ``n mod 3``, with ``n``
counted from 0 in each frame.

Node store (changed after RTL freeze, from run R16). The 96 nodes live in
the smoothed phasor RAM, in words that the phasors leave free. Every node is
at most 32767, so it is kept in 15 bits.

===========  ================================  ==============================
HARMONICS    node words of each zone           node of set 0, 1, 2
===========  ================================  ==============================
1 or 2       5, 6, 7                           words 5, 6, 7, bits 14:0
3            6, 7                              word 6 bits 14:0, word 7 bits
                                               14:0, word 6 bits 30:16
===========  ================================  ==============================

The address of set ``s``, zone ``z`` is ``{z[4:0], word[2:0]}`` as for the
phasors. At ``HARMONICS`` = 1 or 2 only ``dout1[14:0]`` are read and the other
read pins stay unconnected.

- Write: through port 0, with the byte mask (``wmask0`` = ``0011`` for bits
  14:0, ``1100`` for bits 30:16), in a cycle that the smoother leaves port 0
  free. The smoother uses port 0 for ``4 HARMONICS`` of its 16 steps, so with
  the node write at most 13 of 16 cycles are busy. A finished node waits in a
  pending register, for at most 13 cycles at ``HARMONICS`` = 3, and the next
  node is finished 16 cycles later at the earliest. A pending node is never
  lost or overwritten (bench assertion). ``pair_done`` follows the write of
  zone 31's node into the RAM.
- Walks: a walk after a pixel reset writes 16384 into every node half. A walk
  for a restart (``CTRL.restart``) or a change of ``ZONE_WIDTH`` leaves the node
  words deselected (``csb0`` high in those cycles), because neither cleared the
  node store before this change. It begins only once the NCO holds no pair of
  the old frame (Row-pair timing), so the old frame's nodes are written before
  it. A pending node is written in the walk's free cycles, so it waits at most
  8 cycles during a walk, and the divider and the pending register run on
  through it. Nodes therefore keep exactly the values of the flop store.
- Read: through port 1 (read only) by the corrector, one node a cycle. The
  read data arrives after the falling edge and is captured at the next rising
  edge by 15 flops in a gap 1 window beside the ``dout1`` pins, after a
  half select at ``HARMONICS`` = 3. The ``dout1`` pins allow 27.6 fF, which
  rules out a capture in the middle band, 120 to 330 um away. A node thus
  arrives a cycle later than from the flop store. The corrector holds the next
  row's zone 0 address on port 1 between rows, with its set taken from a
  register, and issues each fetch in the cycle in which it decides it, so
  that the pixel latency ``D`` and the output timing do not change. The held
  set is 0 from a new frame's start on, because every row of the old frame has
  started by then.
- The two ports never touch one word in the same cycle. The gain writes
  zone ``z`` of a set more than ``W + 60`` cycles after the corrector has read
  that zone of the set that shares its word, and a new frame's first writes
  come at least ``P`` cycles after the last row of the old frame starts. The
  zone 0 read that port 1 holds between rows is the one exception: the reset
  walk and each frame's first node write touch its word, so the held read is
  dropped in any cycle in which port 0 writes that word, and it is read again
  in the next idle cycle. A bench assertion checks that ``csb0``, ``web0`` and
  ``csb1`` are never low together with ``addr0 = addr1``.
- What goes: 1,536 scan flops with reset, 96 clock gates with their clock
  buffers and the 96-way 16-bit read mux, about 65,000 um2 of the 277,285 um2
  of run R16's synthesis, and the deepest gated branches of the ``pix_clk``
  tree. The smoothed RAM's ``clk1`` joins the tree, so 15 SRAM clock pins are
  used.

Correction
~~~~~~~~~~

Row ``r = 2n + j`` uses the nodes of pair ``n`` (``cur``) and pair ``n - 1``
(``prev``); pair 0 uses its own nodes as ``prev``. The row's node for zone ``i``
is

``h(i) = (prev(i) + 3 cur(i) + 2) >> 2`` for ``j = 0``, ``h(i) = cur(i)`` for
``j = 1``.

For the pixel in column ``x`` (0 to ``2P - 1``), with ``q = 2x + 1 - W``:

- ``q < 0``: ``G = h(0)``.
- Otherwise ``i = floor(q / 2W)`` and ``rho = q - 2W i``. ``i >= 31``: ``G =
  h(31)``. Else ``w = (rho * R) >> 8`` and ``G = h(i) + (((h(i+1) - h(i)) *
  w) >>> 16)``, with ``R = floor((2^24 + W) / 2W)``.
- ``out = min(4095, (p * G + 8192) >> 14)``, or ``out = p`` in bypass.

Estimation runs in bypass as well, so a frame after a bypass frame is corrected
with estimates that never stopped.

The interpolation is linear between zone centres and clamped outside the
outer centres, so pixels beyond the 32nd zone take zone 31's node.

Frequency tracker
~~~~~~~~~~~~~~~~~

The tracker runs once a frame, after a frame that ended normally, when the
demodulator has finished the frame's last pair. Its inputs are that pair's sums
``SI``, ``SQ`` and the count ``C`` of zones that are not unit.

1. The fundamental is *present* when ``C >= 1`` and ``|SI| + |SQ| >= C << 21``
   (an amplitude of about 1.6% in every lit zone).
2. ``theta`` is the angle of ``(SI, SQ)`` as a 16-bit fraction of a turn, from
   the CORDIC below.
3. The first frame after a walk is ignored: ``valid`` is cleared and nothing
   else changes.
4. If not present: ``valid = 0``, ``count = 0``, ``lock = 0``; the word holds.
5. If present and not ``valid``: ``theta_prev = theta``, ``valid = 1``.
6. If present and ``valid``: ``err = -(theta - theta_prev)`` as a signed 16-bit
   number, ``theta_prev = theta``, then

   - ``integ = clamp(integ + err * KI, 5154 << 8, 57266 << 8)``,
   - ``F_next = clamp((integ + err * KP) >>> 8, 5154, 57266)``,
   - ``count = min(count + 1, 4)`` if ``|err| < 1024``, else 0; ``lock =
     (count == 4)``.

``F_next`` becomes the NCO word at the next accepted ``sof``. A restart sets
``integ = INIT_FREQ << 8``, ``F = INIT_FREQ``, ``valid = 0``, ``count = 0`` and
``lock = 0``. 5,154 and 57,266 are the words of 90 and 1,000 Hz (``f 2^32 / 75
MHz``).

The CORDIC takes ``x = SI >>> 8`` and ``y = SQ >>> 8`` (29 bits each, in 32-bit
registers). If ``x < 0`` it negates both and starts from ``a = 32768`` (half a
turn), else from ``a = 0``. For ``i = 0 .. 13``: if ``y >= 0`` then ``x, y, a =
x + (y >>> i), y - (x >>> i), a + T[i]``, else ``x, y, a = x - (y >>> i), y +
(x >>> i), a - T[i]``, all at once, with ``T[i] = floor(65536 atan(2^-i) / (2
pi) + 0.5)``. ``theta = a mod 65536``.

Static scene content in a zone demodulates to a phasor that turns by ``2 pi f
T_frame`` from frame to frame, so averages that span several frames cancel it
(``A`` of 12, the reset value, at 1080p60: the model's full-size run on a
textured scene did not lock at 90 and 100 Hz with ``A`` of 10, and locked on
scene content alone with no flicker). Near a multiple of the frame rate the banding
itself stands still on the image. The tracker then still locks, but vertical
scene structure at that spatial frequency is indistinguishable from banding and
is partly corrected.

Configuration and status transfer
---------------------------------

Both crossings are four-phase handshakes with data held by the sender. The held
word has no reset and is loaded only while request and acknowledge are both low
at the sender, so a reset on either side can never be captured as a mix of old
and reset bits. Request and acknowledge cross through two-stage synchronizers.
Each domain clears its halves on the other domain's reset synchronously, from a
copy of that reset taken through two more stages on its own clock. Capture and
``st_valid``, the load enables of the received words, therefore change only on
clock edges, and a word is taken whole or not at all when a reset begins.

Configuration (``hclk`` to ``pix_clk``)
  Setting ``CTRL.update`` commits the registers ``CTRL`` (bypass, green phase),
  ``ZONE_WIDTH``, ``INIT_FREQ``, ``LOOP_GAIN`` and ``AVG_GAIN`` as one word.
  With no transfer in flight the word is loaded in the cycle after the commit's
  data phase, so a write in any later data phase, ``CTRL.restart`` alone
  included, belongs to the next word. If a transfer is in flight the commit
  waits and then sends the registers as they are. A queued word is loaded when
  the transfer in flight ends, at a cycle that depends on the clock phases.
  ``CTRL.restart`` requests a tracker restart: the next word sent flips the
  restart toggle, once per word. The fabric also sends a word after its own
  reset and after a pixel reset ends.

  The pixel domain keeps the newest received word. It sets a restart-pending
  flag when a word's toggle differs from the previous received word's, and for
  the first word after either domain's reset, whatever its toggle. The next
  accepted ``sof`` applies the newest word, and a pending restart with it (NCO
  and tracker from ``INIT_FREQ``, clear walk, which begins as Row-pair timing
  says). A restart request written in the
  cycle a word is loaded goes with the next word, and one written without a
  commit waits for the next commit. A change of zone width also runs
  the clear walk, because the levels are sums over ``W`` pixels. A word captured
  in the cycle of a ``sof`` or later waits for the next one.

Status (``pix_clk`` to ``hclk``)
  The pixel domain sends ``{error, lock, F}`` after every tracker run, when a
  stream error is detected, and after a fabric reset ends. The run on the first
  frame after a walk only clears the phase measurement, but it sends its status
  too, so ``TRACK_FREQ`` reads ``INIT_FREQ`` one frame after a restart. Nothing
  is sent at the restart itself, so ``LOCK`` keeps its old value until that run.
  A stream error that is not yet loaded survives a fabric reset and is reported
  after it. A newer word waits
  while a transfer is in flight; the error flag is held until it has been sent.
  The fabric updates ``STATUS.lock`` and ``TRACK_FREQ`` from the same word in
  the same cycle.

  The flag that asks for the word after a fabric reset is the one flop that
  the fabric reset sets asynchronously in the pixel domain, since only that
  reset clears it to 1 and the pixel reset must leave it alone. Its set can
  load the held word while some bits change. That word is never sent: the
  fabric half is held in reset for the 60 ns of the reset's minimum length,
  the synchronous clear drops the request within four ``pix_clk`` edges, and
  the flag stays set until a load after the clear has ended, which loads the
  word whole.

Transfer times
  The worst cases below are counted from the design, as ``pix_clk`` cycles
  plus ``hclk`` cycles and in ns at 75 and 50 MHz. Every synchronizer is
  counted with a full cycle of wait for the edge that catches its input, so
  the figures hold for any phase of the two clocks. A commit counts from the
  end of its data phase, and the worst commit with a transfer in flight is one
  written in the load cycle of the word before. ``CTRL.UPDATE`` therefore
  reads 0 at the latest in the sixth data phase after the commit's, or in the
  fifteenth with a transfer in flight. The status
  registers (``STATUS``, ``TRACK_FREQ`` and ``IRQ_STATUS``) and ``irq`` are
  written on one ``hclk`` edge, and a read in the next data phase sees them.

  ==================================================  ==============================  =======  ====  =====
  from                                                until                           pix_clk  hclk  ns
  ==================================================  ==============================  =======  ====  =====
  commit with no transfer in flight                   ``CTRL.UPDATE`` reads 0         3        4     120
  commit with a transfer in flight                    ``CTRL.UPDATE`` reads 0         9        9     300
  start of the decision cycle ``s(H-1) + T + 3``      end of the tracker run          45       0     600
  end of the tracker run                              status registers written        2        3     86.7
  edge that samples the input breaking a stream rule  status registers written        3        3     100
  ``hresetn`` rising                                  status registers written        6        3     140
  status word behind one in flight                    any status row above, later by  5        6     186.7
  ==================================================  ==============================  =======  ====  =====

  The tracker run starts once the demodulator has finished the frame's last
  pair. Each zone takes a level job and a phasor job of 16 cycles, which
  overlap only when the next zone's sum is already waiting, so zones of 17 to
  31 pairs leave the demodulator behind. The run therefore starts at most 26
  cycles after the decision, at ``W`` = 62 with ``T = P + 16`` and ``32 W =
  2P`` (11 at ``W`` = 32 or 64). It ends 19 cycles later, on the edge that sets
  the word and the lock flag (CORDIC, decision and the loop's three stages).
  After a fabric reset the status half in the pixel domain waits for the reset
  synchronizer and the clear synchronizer behind it, two stages each, before
  it runs and loads the word.

Units
-----

====================  ====================================================================
module                job
====================  ====================================================================
``flc``               top level, ports, wiring
``flc_pkg``           ``HARMONICS`` and shared constants
``flc_pixel_in``      input registers, line and frame counters, row parity, line period,
                      contract checks, frame settings
``flc_line_delay``    six 1024x8 macros in two slots, addresses, half-cycle read capture,
                      output line timing and the end-of-frame rows
``flc_zone_stats``    green sums of each zone over the pair, first-row sums in flops
``flc_nco``           phase accumulator, row phase of each pair, sine and cosine of each
                      harmonic, held per pair
``flc_demod``         level, normalized mean, one lane per harmonic, raw phasor RAM, walk
``flc_smoother``      [1 2 1]/4 across zones, smoothed phasor RAM with the node store
``flc_gain``          banding at the row phase, gain node, pending node write
``flc_correct``       two lanes: interpolation, multiply, round, clip
``flc_freq_tracker``  CORDIC, phase drift, PI loop on the NCO word, lock flag
``flc_ahb_regs``      AHB-Lite slave, registers, interrupt
``flc_cdc_config``    configuration handshake
``flc_cdc_status``    status handshake
wrappers              ``flc_sram_1024x8``, ``flc_sram_256x32``, ``flc_clock_gate``
                      (sky130_fd_sc_hd__sdlclkp), ``flc_sync``, ``flc_reset_sync``
====================  ====================================================================

``HARMONICS`` in ``flc_pkg`` (1 in the delivered block) sizes the demodulator
lanes and the reconstruction products (1 to 3). Each harmonic has its own mixer
and its own product pair, so throughput does not depend on it.

Memories
~~~~~~~~

===================  =================================  ==============================
instance             macro                              use
===================  =================================  ==============================
``u_line_a_b0..b2``  sky130_sram_1kbyte_1rw1r_8x1024_8   slot A, bytes 0 to 2 of the pair
``u_line_b_b0..b2``  sky130_sram_1kbyte_1rw1r_8x1024_8   slot B
``u_raw_ram``        sky130_sram_1kbyte_1rw1r_32x256_8   raw phasors and levels, port 0
``u_smooth_ram``     sky130_sram_1kbyte_1rw1r_32x256_8   smoothed phasors and gain nodes,
                                                         port 0; node reads, port 1
===================  =================================  ==============================

Port 0 of a line macro writes and port 1 reads. The OpenRAM read data appears
after the falling edge, so it is captured by the next rising edge in a flop
beside the ``dout`` pins. A zone takes at most 7 reads and 7 writes of the raw
RAM and 13 accesses of the smoothed RAM (12 and a node write), which fits in the 16 cycles of the
narrowest zone.

Floorplan
---------

The die is sized from the data. The starting utilization is the synthesized
standard-cell area over the core area less the macros, 48%. The macros hold
1,601,065 um2 (six of 455.3 x 446.46 um, two of 479.78 x 397.5 um) and the first
synthesis gave 274,231 um2 of cells (``HARMONICS`` = 1), so the core is
1,601,065 + 274,231 / 0.48 = 2,172,380 um2, or 1,864.4 x 1,165.2 um at 1.6:1.
The core edges snap inward to the site and row grid, so the die height moves in
25 nm steps to the die whose snapped core comes nearest 48%: a die of 1,914.60
x 1,196.625 um (exactly 1.6:1) and a core of 1,866.22 x 1,164.16 um at 48.0%.
The pin margins are 24 um west and east and 15 um north and south, plus the
rounding.

The plan's array of four columns of macros in R0 and MX needs 1,845.7 um of
macro width and five gaps of at least 18.7 um, 1,939 um in all, which only a
die at 34.7% holds (runs R02 and R06). The west column therefore holds the two
phasor RAMs turned by 90 degrees, 397.5 um wide and 479.78 um tall:
``u_raw_ram`` in MXR90 with its top in line with slot A's, and
``u_smooth_ram`` in R270 with its bottom in line with slot B's, lifted by
two rows (5.44 um). Its top edge carries ``addr0[7:1]``, ``csb0`` and
``web0`` on met3, 1.06 um deep. Global route gives each pin the 6.9 um
route cell that it lies in, and a cell that a macro covers even in part has
no vertical capacity there. The pins' cell must therefore reach above the
edge far enough to hold a few horizontal tracks, 1.5 um or more, and no
farther than the 2.72 um halo, or cells stand in it and their nets overflow.
Runs R23 to R25 left 0.9, 5.08 and -0.36 um, and each overflowed at that
edge. Lifted two rows, the edge lies 2.36 um below its cell's boundary, like
``u_raw_ram``'s mirrored bottom edge (2.34 um), which routed. The rows under
the lifted RAM are blocked but for the openings beside its port-1 pins. The opening
between them (167.6 um) lies inside the middle band. Until run R17 the two
stood on the core edges, with a 203 um opening, but then the pins of port 1
on their outer edges had no row beside them: ``u_raw_ram``'s tie cells stood
up to 102 um away, and ``u_smooth_ram``'s node reads (``addr1[3:1]``,
``csb1``) could have no driver near them. In line with the line macros, the
outer bands run past both RAMs and open beside those pins. Their port-0 data pins (``din0``, ``dout0``, ``clk0``, ``addr0[0]``) run
along the west gap, which carries nothing else, and ``addr0[7:1]``, ``csb0`` and
``web0`` face the opening. Columns 2 to 4 hold bytes 0 to 2 of the pair, slot A
in the north row (MX) and slot B in the south row (R0), so the read data
(``dout1``) of all six faces the middle band and the write data (``din0``) the
outer bands.

The logic sits in three bands. The middle band holds the pixel input at the
west edge, the estimation units beside the phasor RAMs, then read capture, the
correction lanes and the output registers towards the east edge. The north band
holds slot A's write registers and address counter, the south band slot B's and
the AHB port buffers. The AHB slave, its registers and the fabric halves of the
crossings first stood in the south band too, beside their pins, as the plan
gives them; but the band is 8 rows high, and their nets along it needed up to
182 horizontal tracks at one point against 96 (run R15), so since run R17 they
are placed in the middle band and their port nets cross the lower macro row
in the gaps. By unit area
the outer bands need only 1,087 and 6,839 um2. Each gets the halo row plus the
rows its own units need at 65%, and the north band keeps two rows beyond the
halo for the drive-16 inverters of the line macros' top-edge pins. The macro
rows then move so that their top edges sit near 0.8 um above a multiple of the
6.9 um global-route cell: north 13.22 um, middle 244.42 um, south 13.60 um. The
north band is blocked except an opening beside each line macro's top-edge pins,
and the south band except beside slot B's bottom-edge pins and the AHB,
interrupt and scan pins, because the placer otherwise fills the outer bands
with middle-band logic whose nets cross the macro rows (runs R08 and R09).

Every signal between bands leaves a register on one side and arrives at a
register on the other, with no logic between (changed after RTL freeze, from
runs R16 and R17, whose worst setup path ran from the middle band through a
gap into slot A's address counter). Each slot's write controls and write data
are registered once more in the slot's own band, and its address counter,
write enable and write data registers are computed there from those
registers alone. The band copies of the two slots are kept apart in
synthesis, which otherwise merges registers loaded alike, and a check after
synthesis finds each crossing net's driver and loads in their bands. A slot's
writes land one cycle later than before (from ``s(r+2) + 9``), still five
cycles after the same address was read. The AHB, interrupt and scan ports,
``scan_en``, ``test_mode``, the resets after the test-mode bypass and the
clocks are exempt.

The macros block met1 to met4, so every net between bands crosses one of the
five vertical gaps. The width left for gaps is 1,866.22 - 397.5 - 3 x 455.3 =
102.8 um. Each gap is sized for its crossing nets at 70% of its tracks plus the
met4 tracks under its strap pair, at 3.26 tracks per um, with a minimum of 18.72
um between two macros and 16.72 um at the core edge: 26.22, 21.56, 18.96, 18.96
and 17.12 um from west to east at first; run R09 resized them from the
measured worst-cut counts (51, 44, 33, 34 and 31 nets) to 24.84, 22.02, 19.42,
19.42 and 17.12 um. The west gap carries the port-0 nets of the phasor RAMs.
Slot A's top edge covers 1.16 um of its route cell, which then has no
vertical capacity, so the north band's first row above the halo, whose cells
would stand in that cell, is blocked; the band keeps two rows (runs R24 and
R27 overflowed there, by 42 after the tree in R27).
The turned phasor RAMs have met4 side pins 1.06 um long, so their column
stands on a multiple of 0.92 um, where a met4 track crosses each pin 0.46 um
inside the edge. With a track on the edge, the router's wires overlapped the
pins by 0.15 um and 148 markers of that kind never cleared (run R23). With
the column moved (R28) the route still ended with 149 such markers at the
pins' edges, so the track position is not their cause. The router puts its
access point on the pin's boundary at the macro's edge and reaches it with a
met4 wire centred there, whatever the tracks; its via-in-pin options do not
move it (record R29). The ECO stage therefore patches each such connection
on the routed database (``flow/pin_patch.tcl``): a met4 box from the wire's
outer side to one width inside the pin, one width tall, with the wires that
a patch comes too near removed ahead of its detailed route and routed again.
The gaps are placement blockages except for windows beside each group of side
pins, which hold the pin drivers, and once those are placed the windows are
blocked around them. The phasor RAMs' read data pins get soft windows: rows
under a soft blockage, which global placement leaves empty and the repair's
buffers may take, so that each read data pin can drive a buffer beside it.
Without them the nearest rows lay up to 150 um along the gap from a pin,
and 31 pins were signed off over their 27.56 fF limit in R33 (up to 71 fF);
the ECO of R34, with a buffer moved to each such pin's nearest free site,
still estimated 22 over it. With the soft windows (judged at placement and
at global route on the placement, record R34) the gaps hold 33,826 um2 of
rows against 18,747, global placement put no cell in the windows, and
global route kept zero overflow and the same worst gap cut (46.3%). The
worst cut through a macro
row may use at most 70% of the gaps' vertical tracks at global route.

Global route counts tracks per layer, but part of each layer is taken by
things that it does not model, so each layer's capacity is reduced by a share
before routing (``flow/routing.tcl``). With no reduction on met3 and met4, run
R17 reported an overflow of 33 while detailed route stood at 5,412 violations
after eight rounds.

=====  ========  ==========================================================
layer  derived   what takes the tracks
=====  ========  ==========================================================
met1   55%       The cells' pins are on li1 and land on met1. Of the eight
                 met1 tracks over a 2.72 um row the rail takes about 1.5,
                 and at 65 to 70% density the pin landings and the short
                 hops between neighbours take about half of the rest.
met2   40%       Every pin that leaves met1 goes up through met2, and under
                 each met4 strap the via stack to the rails blocks met2 for
                 the strap's width (two 1.6 um straps every 50 to 55 um in
                 the bands).
met3   25%       The via stacks of the straps put a met3 pad on one of the
                 four met3 tracks of each row at every strap, and the line
                 macros' side pins and the turned phasor RAMs' pins take
                 the tracks at their edges.
met4   15%       The strap pairs take 4.8 um plus spacing in every 50 to
                 55 um, and the macros' met4 pins along their edges need
                 escape tracks.
=====  ========  ==========================================================

The derived shares follow the figures that halved detailed routing on a
smaller sky130hd block in the sign-off tool's closing notes ("sky130hd at
size": 0.6, 0.45, 0.2 and 0.15), with met3 raised for the macro pins. On run
R21's tree, whose middle band was at 62.1%, global route gave:

=========================  ==================================
shares met1 to met4        overflow after the tree
=========================  ==================================
0.55, 0.40, 0.25, 0.15     5,584 (setup -8.53 ns at ss)
0.40, 0.30, 0.15, 0.10     282
0.30, 0.20, 0.05, 0.00     26
=========================  ==================================

Most of the overflow at the higher shares lay on route cells of zero capacity
over the macros: nets that found no room along the bands were taken straight
across a macro row. The flow uses the last set, the highest of the three that
leaves global route nearly clear; it holds back about half of what the
derivation gives, so the detailed route decides whether that is enough.
Detailed route starts only at zero overflow with setup nearly met.

The SRAM address and mask pins allow 40 ps of transition in the kit's Liberty.
Each is driven by an inverter of drive 16 placed within about 10 um of it, with
an inverter of drive 4 fixed beside it to keep the polarity. The long wire from
the register and any hold delay lie ahead of that pair, so the drive-16
inverter sees a short, fast input. The other SRAM inputs keep the Liberty's
0.5 ns. The SRAM LEFs carry no antenna figures, so the flow reads run-time
copies that give every input pin a gate area of 0.06 um2, the value that the
sign-off tool's closing notes give for these macros, and antenna repair then
sees the nets into them. ``check_antennas`` still counts a driver or diode
that only a higher metal joins, and sees nothing inside a macro, so a last
stage after the ECO passes streams the layout and takes each metal's partial
side-area ratio on it (``scripts/gds_antenna.py``, by the technology LEF's
tables). A net over its limit gets a diode beside its gates where two diodes
are enough, and otherwise a buffer beside each cell input of the piece, so
that the long metal ends on the buffer's larger gate. Clock nets and macro
pins get diodes only.

The power grid uses met1 followpins, met4 straps in the bands and met5 straps
across the core, which cross the macros and meet their rings (met4 on the line
macros, met3 segments on the turned phasor RAMs). The via stacks onto those
met3 segments keep 0.3 um from the RAM's met4 of other nets and 0.2 um from
every via3 of the RAM, both read from its GDS, since the LEF hides that metal
under one obstruction. The supply pins are the met5
straps, fed by the parent at their west and east ends. Signals stay on met1 to
met4. The ``pix_clk`` tree starts at the west pin and serves about 4,600 flops
and the 15 used SRAM clock pins; ``hclk`` serves the AHB slave and the fabric
halves of the crossings.

Clock trees
~~~~~~~~~~~

``pix_clk`` enters at the west edge, in the middle of the pixel pins, and
``hclk`` at the south edge beside gap 1. Each port drives one clkbuf_16 at its
pin, which takes the whole trunk, and the tree builder builds the register
tree on the port net alone, with the clock gates as leaves. The register tree
spreads along the middle band, which holds nearly every flop, and reaches the
outer bands through the gaps: each gap gets a clkbuf_16 at its upper end for
the south band's leaves, fed over a net of its own from two levels higher, so
that the long wire stays off the shared nets. A leaf driver that the tree
stage later moves to its flops in the south band (the two ``hclk`` leaves of
the AHB registers along the south edge) gets such a gap buffer too, driven
from the net one level above its old feed. The first stage below each port
buffer drives one buffer only, which takes about 0.35 ns off every sink.
On the routed database the ECO's first pass feeds the ``hclk`` leaves in the
south band from the port buffer's own net instead, along the band, through
three clkbuf_16 (the first beside the port buffer, two at the leaves'
centre), and removes the gap buffers that fed them: routed, those feeds
came back about three times as long as the drop, and the south band's
``hclk`` flops came 1.1 ns after the earliest (record R48).

Gated branches are balanced against free ones by construction: each clock
gate stands at the centroid of its flops with a clkbuf_16 behind it, so the
gate drives one or two pins and its delay replaces that of the leaf buffer of
a free branch. Since the node store moved into the RAM, 32 gates are left.
Each used SRAM clock pin (15) gets its
own clkbuf_8 beside the driver of the nearest register leaf, on the same net,
so that the macro is clocked at the depth of the flops that feed it, and the
unused ``clk1`` of ``u_raw_ram`` is tied low.

After the tree builder, each ``pix_clk`` buffer above the leaves whose stage
takes more than 0.42 ns at ss gets a second clkbuf_16 beside it on the same
input, and its loads are cut in two, across a macro row where they span one.
The heaviest stages (the root at the end of its 930 um trunk, and a
fourth-level buffer with 17 loads across the upper macro row) had set the
latest sinks. Early leaves get a clkbuf_4 only where that brings them nearer
the median, and the gates' delay chain loses stages one at a time on
measured arrivals. On R35's placement this puts ``pix_clk`` at 2.428 to
2.770 ns at the tree, against 2.651 to 3.202 ns before (record R35); the
routed figures are not yet measured.

At the tree (run R21, estimated parasitics, ss, no derates) ``pix_clk``
reaches 3,133 sinks between 2.686 and 3.295 ns, a skew of 0.610 ns, and
``hclk`` 163 sinks between 1.585 and 1.788 ns. The targets are 0.7 ns of skew
and 3.5 ns of insertion in each domain and 150 ps of slew at every clock pin
at tt. Routing has added up to 0.15 ns of skew before (R13, R16), so the
routed figures are judged on the final database.

Budgets
-------

- Setup: at ss a full adder or a mux4 takes about 1.2 ns, so every multiplier
  wider than 12 bits has a register between its partial products and its final
  adder.
- Half-cycle SRAM reads: 6.67 ns less 0.56 ns clock to data (typical view, 10%
  derate), 0.40 ns uncertainty, up to 0.7 ns skew, 5% OCV and about 0.35 ns of
  scan-flop setup leave about 4.5 ns for the wire to the capture flop.
- Hold: flop-to-SRAM input paths and the scan shift paths take the hold buffers,
  under 6% of cell area at rev A and 8% at rev B.
- Clock tree: skew within a domain at most 0.7 ns, insertion at most 3.5 ns.
- Ports: pixel inputs 4.7 ns, pixel outputs 5.3 ns, AHB inputs and the release
  of ``hresetn`` 11 ns, AHB outputs and ``irq`` 10 ns, from the mean clock
  arrival at the registers, with ``-min`` 0. The scan ports have 4 ns in and
  out in both modes. In ``shift`` the reset synchronizers are bypassed, so
  ``pix_rst_n`` is timed like ``hresetn`` with 11 ns.
- Power: each 1024x8 macro counts 4 mW and each 256x32 macro 3 mW, as estimates
  (the SRAM models are typical only). Static IR drop at most 2% on each rail.
