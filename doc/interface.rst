Petrel-FLC interface
====================

``flc`` has a pixel input on the west edge, a pixel output on the east edge and
an AHB-Lite slave, an interrupt and the scan ports on the south edge. Behaviour
and arithmetic are in the specification (``doc/plan.rst``).

Ports
-----

=====================  ===  =====  =========  ===================================================
port                   dir  width  clock      meaning
=====================  ===  =====  =========  ===================================================
``pix_clk``            in   1                 pixel clock, 75 MHz
``pix_rst_n``          in   1      async      pixel domain reset, active low
``pix_in_valid``       in   1      pix_clk    a pixel pair is presented
``pix_in_sof``         in   1      pix_clk    first pair of a frame (with ``sol``)
``pix_in_sol``         in   1      pix_clk    first pair of a line
``pix_in_data``        in   24     pix_clk    ``[11:0]`` even column, ``[23:12]`` odd column
``pix_out_valid``      out  1      pix_clk    a corrected pair is presented
``pix_out_sof``        out  1      pix_clk    first pair of a frame
``pix_out_sol``        out  1      pix_clk    first pair of a line
``pix_out_data``       out  24     pix_clk    as ``pix_in_data``
``hclk``               in   1                 fabric clock, 50 MHz
``hresetn``            in   1      hclk       fabric reset, active low, released with ``hclk``
``hsel``               in   1      hclk       slave select
``haddr``              in   12     hclk       byte address
``htrans``             in   2      hclk       transfer type
``hwrite``             in   1      hclk       write
``hsize``              in   3      hclk       transfer size (not decoded)
``hready``             in   1      hclk       bus ready
``hwdata``             in   32     hclk       write data
``hrdata``             out  32     hclk       read data
``hreadyout``          out  1      hclk       always 1 (zero wait states)
``hresp``              out  1      hclk       always 0 (OKAY)
``irq``                out  1      hclk       level interrupt
``scan_en``            in   1      both       scan shift enable
``test_mode``          in   1      static     reset synchronizer bypass for test
``scan_in``            in   8      both       chain inputs, bit 7 on ``hclk``
``scan_out``           out  8      both       chain outputs, bit 7 on ``hclk``
=====================  ===  =====  =========  ===================================================

On the west and east edges the pins run north to south as valid, sof, sol, then
data from bit 23 down to bit 0, so that both neighbours abut in the same order.

Output state in reset
~~~~~~~~~~~~~~~~~~~~~

While ``pix_rst_n`` is low every pixel output is 0. While ``hresetn`` is low
``hreadyout`` is 1 and ``hresp``, ``hrdata`` and ``irq`` are 0. Until the pixel
domain holds a configuration after its reset, ``pix_out_valid`` stays low.

Pixel stream
------------

The stream contract, the errors and the output timing are given in the
specification under Stream. For verification:

- Every output row is ``P`` consecutive valid pairs, in the input's order, with
  ``pix_out_sol`` on its first pair and ``pix_out_sof`` on row 0's first pair.
- A pair leaves ``s(r+2) - s(r) + D`` cycles after it entered, with ``D = 9``
  (at most 16 by the specification; the nominal start replaces ``s(r+2)`` for
  the last two rows). The output rate within a row is two pixels a cycle, 150 Mpixel/s.
- In bypass, ``pix_out_data`` equals the input pair.
- Otherwise each pixel is ``min(4095, (p G + 8192) >> 14)``, with ``G`` from
  the specification's Correction.

AHB-Lite slave
--------------

A transfer is taken when ``hsel``, ``hready`` and ``htrans[1]`` are 1. IDLE and
BUSY transfers are ignored. Every transfer completes with zero wait states and an
OKAY response. ``hsize`` and ``haddr[1:0]`` are not decoded, so every access acts
on the whole 32-bit register. Write data is taken in the data phase. Read data is
driven in the data phase from the register as it is at that time, so a read
that follows a write to the same register returns the written value. The slave
answers a transfer in the first ``hclk`` cycle after ``hresetn`` rises.

Registers
---------

Offsets not listed read 0 and ignore writes, as do writes to read-only bits.
The write limits act on the whole 32-bit value, read as unsigned, so writing
128 to ``ZONE_WIDTH`` gives 64 and an odd width loses bit 0.

======  ==============  =======  ======  =====================================================
offset  register        bits     reset   meaning
======  ==============  =======  ======  =====================================================
0x00    ``CTRL``        0        0       ``BYPASS``: output equals input
                        1        0       ``GREEN_PHASE``: green is the odd column in even rows
                        2        0       ``UPDATE``: write 1 to commit the settings; reads 1
                                         until the pixel domain has taken the word
                        3        0       ``RESTART``: write 1 to request a tracker restart with
                                         the next word; reads 1 until that word is sent
0x04    ``ZONE_WIDTH``  6:0      60      zone width in pixels; a write is made even and
                                         limited to 32 .. 64
0x08    ``INIT_FREQ``   15:0     5727    NCO word ``f 2^32 / 75 MHz`` loaded at a restart; a
                                         write is limited to 5154 .. 57266 (90 to 1,000 Hz)
0x0C    ``LOOP_GAIN``   15:0     8       ``KP``, proportional gain, unsigned
                        31:16    6       ``KI``, integral gain, unsigned
0x10    ``AVG_GAIN``    3:0      12      averaging shift ``A``
0x14    ``STATUS``      0        0       ``LOCK``, read only
                        1        0       ``STREAM_ERROR``, sticky, write 1 to clear
0x18    ``TRACK_FREQ``  15:0     0       tracked NCO word, read only
0x1C    ``IRQ_STATUS``  0        0       lock gained, write 1 to clear
                        1        0       lock lost, write 1 to clear
                        2        0       stream error, write 1 to clear
0x20    ``IRQ_ENABLE``  2:0      0       enables for ``IRQ_STATUS``
======  ==============  =======  ======  =====================================================

``irq`` is high while any enabled ``IRQ_STATUS`` bit is set. Lock gained and lock
lost are edges of the received lock flag. A pixel reset clears ``LOCK`` and
``TRACK_FREQ`` without an interrupt.

The reset gains suit 1080p60 (about 1.25 million cycles a frame). The integral
gain that removes a frequency error in one frame is about ``2^24 / N`` for
frames of ``N`` cycles; half of it gives a well damped loop.

``CTRL.UPDATE`` reads 1 during a pixel reset, and after either reset until the
word that the fabric sends after it has been taken. ``TRACK_FREQ`` reads 0
until the first tracker run. After ``hresetn`` alone, the first status word sets
lock gained if the pixel domain is locked.

Software writes the settings and then sets ``CTRL.update`` (with
``CTRL.restart`` when the tracker should start again from ``INIT_FREQ``). When
``CTRL.update`` reads 0 the word is in the pixel domain, and it takes effect at
the next ``sof``. The specification gives the worst-case time of each transfer
under Configuration and status transfer.

Where requests meet
-------------------

==========================================  =============================================================
case                                        outcome
==========================================  =============================================================
any AHB access during a pixel reset         completes with OKAY; writes are stored; ``LOCK`` and
                                            ``TRACK_FREQ`` read 0; a commit waits and the settings are
                                            sent when the pixel reset ends
setting written mid-frame                   stored in the register only; sent at the next commit,
                                            applied at the first ``sof`` after the word is taken
commit while a transfer is in flight        ``UPDATE`` stays 1; one more word, with the registers as they
                                            are when it starts, follows the current one
two restarts requested before one ``sof``   the newest settings apply at that ``sof`` with one restart
status read while it is updated             ``LOCK`` and ``TRACK_FREQ`` change in the same cycle, so one
                                            read sees old or new; two reads may straddle an update
write 1 to an ``IRQ_STATUS`` or             a new event in the same cycle wins: the bit stays 1
``STREAM_ERROR`` bit as the event comes
write then read of one register             the read returns the written value
``sof`` in the first cycle after a pixel    ignored, with the rest of that frame; the next ``sof``
reset ends                                  after the configuration and the walk starts a frame
AHB transfer in the first cycle after       answered normally
``hresetn`` rises
``hresetn`` during a pixel frame            the frame goes on with its settings; the reset values apply
                                            at the next ``sof`` with a tracker restart
==========================================  =============================================================

Scan
----

Scan shift runs with ``scan_en`` and ``test_mode`` at 1 and both clocks at 25
MHz. ``scan_in[6:0]`` and ``scan_out[6:0]`` are the seven ``pix_clk`` chains and
bit 7 the ``hclk`` chain. Every flop is on a chain, and the integration
notes give the length of each chain in their Scan table. In ``test_mode`` the
reset synchronizers pass the pins straight through and every clock gate is
enabled while ``scan_en`` is high.
