Petrel-FLC integration notes
============================

``flc`` is delivered as a hardened block: one flat level in sky130hd, 1,916.92
x 1,198.075 um, with eight SRAM macros inside. Signals are routed on met1 to
met4 and the supplies are met5 straps across the whole block. The pixel input
enters on the west edge, the pixel output leaves on the east edge, and the
AHB-Lite slave, the interrupt and the scan ports sit on the south edge. The north
edge has no pins. What each port does is specified in the interface document
and the behaviour in the specification.

Rev A is signed off: run R48, rev A's routed database of the current RTL
(the layout of commit f80bdae with the ECO of commit 0e5c50d), passes every
sign-off group (SIGNOFF PASS). The figures below are R48's and those of its
views from ``make handoff``, unless another run is named. Rev B is not
signed off: on R48 it misses setup and the data transition at ss (see Rev A
and rev B, and Open misses, below).

Two revisions are delivered with the same footprint. Engineering samples use
rev A. Rev B is a timing ECO on rev A's routed database for the qualification
margins (see Rev A and rev B below).

Outline and layers
------------------

=====================  ==================================================
item                   value
=====================  ==================================================
die                    1,916.92 x 1,198.075 um, origin at the lower left
core                   1,868.52 x 1,164.16 um from (24.38, 16.32) um
signal routing         met1 to met4
supply pins            met5 straps, ``vccd1`` and ``vssd1``
abstract obstructions  nwell, pwell, li1 and met1 to met5 over the whole
                       outline
=====================  ==================================================

The parent must not route over the block on any layer. It reaches the block
only at the signal pins on the die edge and at the ends of the met5 straps.

Pins
----

Every signal pin is a 0.3 x 1.0 um shape that touches the die edge. The
positions are the lower left corners of the pin shapes in R32's final DEF
(the floorplan script places them, and no later stage moves them). Pins are
frozen for rev B.

=====  =====  =====  ======================  ==================================  =======================================
edge   pins   layer  order                   first pin                           last pin
=====  =====  =====  ======================  ==================================  =======================================
west   29     met3   north to south, 2.72    ``pix_clk`` at y = 638.03 um        ``pix_in_data[0]`` at y = 561.87 um
                     um pitch
east   27     met3   north to south, 2.72    ``pix_out_valid`` at y = 633.95 um  ``pix_out_data[0]`` at y = 563.23 um
                     um pitch
south  107    met2   west to east, 13.34     ``hclk`` at x = 449.04 um           ``scan_out[0]`` at x = 1,863.08 um
                     um pitch
north  0
=====  =====  =====  ======================  ==================================  =======================================

The west edge runs ``pix_clk``, ``pix_rst_n``, ``pix_in_valid``,
``pix_in_sof``, ``pix_in_sol``, then ``pix_in_data`` from bit 23 down to bit 0.
The east edge runs ``pix_out_valid``, ``pix_out_sof``, ``pix_out_sol``, then
``pix_out_data`` from bit 23 down to bit 0, so that the neighbours on both sides
abut in the same order. The south edge runs ``hclk``, ``hresetn``, ``hsel``,
``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``,
``hwdata[31:0]``, ``hrdata[31:0]``, ``hreadyout``, ``hresp``, ``irq``,
``scan_en``, ``test_mode``, ``scan_in[7:0]`` and ``scan_out[7:0]``, each bus from
its top bit down.

Port budgets
~~~~~~~~~~~~

The budgets are the largest delay outside the block, counted from the mean
clock arrival at the block's registers. Every ``-min`` delay is 0. The budgets
assume a ``sky130_fd_sc_hd__buf_4`` driving every input and 10 fF on every
port.

=========================================================  ===  ==========  =======================  ===========
ports                                                      dir  edge        clock                    budget (ns)
=========================================================  ===  ==========  =======================  ===========
``pix_in_valid``, ``pix_in_sof``, ``pix_in_sol``,          in   west        ``pix_clk``              4.7
``pix_in_data[23:0]``
``pix_out_valid``, ``pix_out_sof``, ``pix_out_sol``,       out  east        ``pix_clk``              5.3
``pix_out_data[23:0]``
``hresetn`` (release), ``hsel``, ``haddr``, ``htrans``,    in   south       ``hclk``                 11.0
``hwrite``, ``hsize``, ``hready``, ``hwdata``
``hrdata``, ``hreadyout``, ``hresp``, ``irq``              out  south       ``hclk``                 10.0
``scan_in[6:0]``                                           in   south       ``pix_clk``              4.0
``scan_out[6:0]``                                          out  south       ``pix_clk``              4.0
``scan_in[7]``                                             in   south       ``hclk``                 4.0
``scan_out[7]``                                            out  south       ``hclk``                 4.0
``scan_en``                                                in   south       both                     4.0
``pix_rst_n``                                              in   west        asynchronous             see Resets
``test_mode``                                              in   south       static                   none
=========================================================  ===  ==========  =======================  ===========

The hand-off SDC refers each budget to the clock pin of one register near the
mean arrival, chosen at ss on the extracted parasitics, as sign-off chooses
it: ``u_line_delay.write_data[0][18]_reg/CLK`` for ``pix_clk`` and
``u_cdc_config.held[47]_reg/CLK`` for ``hclk`` in R48's hand-off SDC (R46's
were ``u_smoother.ram_din[13]_reg`` and ``cfg_regs[13]_reg``: the choice
follows the routed tree). At the parent these names need the block's
instance path. In R48 the registers on port paths lie within 0.178 ns
(``pix_clk``) and 0.385 ns (``hclk``) of the mean at ss, against sign-off
limits of 0.5 and 0.6 ns; the farthest ``hclk`` register is
``cfg_regs[0]_reg`` on the south edge, 2.102 ns against a mean of 1.717 ns.

The heaviest input in R48's ss view is ``pix_in_data[20]`` at 0.139 pF, with
``test_mode`` at 0.129 pF and ``pix_in_data[22]`` at 0.128 pF next
(``pix_rst_n`` 0.027 pF, ``hsel`` 0.015 pF, ``pix_in_valid`` 0.008 pF; in
R46 ``pix_in_data[12]`` was the heaviest at 0.096 pF). The input loads
follow the layout, so the parent's drivers must be sized from the views of
the revision it builds.

Clocks
------

=============  ==========  =================  ==============  ======================================  ===========================
clock          port        ``func``           ``shift``       relation                                insertion at ss, min / max
=============  ==========  =================  ==============  ======================================  ===========================
``pix_clk``    west        13.333 ns, 75 MHz  40 ns, 25 MHz   asynchronous to ``hclk`` in ``func``    2.655 / 3.173 ns
``hclk``       south       20.0 ns, 50 MHz    40 ns, 25 MHz   asynchronous to ``pix_clk`` in          1.435 / 1.978 ns
                                                              ``func``
=============  ==========  =================  ==============  ======================================  ===========================

The block needs no phase relation between ``pix_clk`` and ``hclk`` in
functional operation. Both crossings inside are four-phase handshakes with
held data and two-stage synchronizers, and each reset enters the other domain
through its own synchronizer. The constraints bound those paths with
``set_max_delay -ignore_clock_latency`` (10 ns for the handshakes, 15 ns into
the reset synchronizers, including the port delay) and no hold check.
Each domain clears its handshake halves on the other domain's reset
synchronously, from two more stages on its own clock (``u_hrst_clear_pix``
and ``u_prst_clear_h``), so a reset-domain crossing check of the parent finds
one flop of a domain set asynchronously by the other domain's reset ahead of
a load enable, the status handshake's resend flag, whose reason the
specification gives under Configuration and status transfer.

In ``shift`` both clocks come from the tester at 25 MHz and are timed as two
clocks of the same period and phase. Setup uncertainty is 3% of each period
(0.40, 0.60 and 1.20 ns). Hold uncertainty is 40 ps in rev A and 60 ps in
rev B.

The insertion figures are the minimum and maximum clock tree paths (rising
edge) of R48's Liberty views. At tt they are 1.485 / 1.824 ns (``pix_clk``)
and 0.821 / 1.137 ns (``hclk``), and at ff 0.985 / 1.198 ns and 0.545 /
0.746 ns. The project's own clock check, which also counts the SRAM clock
pins and leaves the SDC's derates out, reads ``pix_clk`` from 2.787 to
3.305 ns and ``hclk`` from 1.560 to 2.102 ns at ss on R48's final
parasitics (skew 0.518 and 0.542 ns, against the specification's 0.7 ns
skew and 3.5 ns insertion), and no clock-net pin over 0.5 ns (the worst
0.392 ns). The ``hclk`` flops on the south edge, the AHB configuration
registers among them, are fed from the port's buffer along the south edge
and come last. A parent that balances its own registers against the block
must take the figures from the views of the revision it builds.

Resets
------

=============  ======  ====================  ==================================  ===========  ==========================================
reset          active  assertion             release                             minimum low  outputs while low
=============  ======  ====================  ==================================  ===========  ==========================================
``pix_rst_n``  low     asynchronous          through a two-stage synchronizer    60 ns        every pixel output 0
                                             in each domain
``hresetn``    low     asynchronous          in step with ``hclk``, timed as an  60 ns        ``hreadyout`` 1, ``hresp``, ``hrdata``
                                             AHB input (11 ns)                                and ``irq`` 0
=============  ======  ====================  ==================================  ===========  ==========================================

60 ns is three ``hclk`` and four ``pix_clk`` cycles in ``func``. Each reset can be
applied alone, in any order, or with the other. ``hresetn`` is not
synchronized again inside the block, so the AHB slave leaves reset in the same
``hclk`` cycle as the bus and answers a transfer in the first cycle after the
release. After ``pix_rst_n`` the phasor RAMs are cleared by a walk, and pixels
are dropped until the pixel domain holds a configuration and the walk is done.
The specification gives the length of the walk, what each reset clears and how
the other domain sees it.

In ``test_mode`` the reset synchronizers are bypassed and the tester drives
both resets from the pins. In ``shift`` both are held released, and
``pix_rst_n`` then has the 11 ns budget of ``hresetn``.

Supplies and IR drop
--------------------

``vccd1`` (power) and ``vssd1`` (ground) are horizontal met5 straps, 3.2 um
wide, that run the full width of the block. The straps of each net repeat
every 54.4 um, and a ``vccd1`` strap lies 6.4 um above every ``vssd1`` strap
but the northmost. The
abstract has 21 full-width ``vccd1`` straps and 22 full-width ``vssd1``
straps, and every one of them reaches both the west and the east edge. The
parent feeds them at their west and east ends. Inside, they meet met4 straps in
the logic bands, met1 followpins and the SRAM rings. The SRAMs use the same
two supplies.

The block's share of the IR-drop budget is 2% static on each rail, measured
from the strap ends. The parent's own drop up to the strap ends adds to it, so
the chip budget must leave 2% of each rail to the block. R48 measured 0.160% on
``vccd1`` (2.89 mV) and 0.072% on ``vssd1`` (1.29 mV), static, fed at the met5
pin shapes, at 73.26 mW on the testbench's sustained workload at tt. That is
about 41 mA from 1.8 V. Both figures are estimates, because most of the power is in
the SRAMs (51.31 mW of R48's 73.26 mW; see below).

Scan
----

Every flop is a scan flop on one of eight chains, stitched by placement. Chain
``i`` runs from ``scan_in[i]`` to ``scan_out[i]``.

=====  ================  =================  ===========  ==========
chain  input             output             clock        flops
=====  ================  =================  ===========  ==========
0      ``scan_in[0]``    ``scan_out[0]``    ``pix_clk``  446
1      ``scan_in[1]``    ``scan_out[1]``    ``pix_clk``  446
2      ``scan_in[2]``    ``scan_out[2]``    ``pix_clk``  446
3      ``scan_in[3]``    ``scan_out[3]``    ``pix_clk``  445
4      ``scan_in[4]``    ``scan_out[4]``    ``pix_clk``  445
5      ``scan_in[5]``    ``scan_out[5]``    ``pix_clk``  445
6      ``scan_in[6]``    ``scan_out[6]``    ``pix_clk``  445
7      ``scan_in[7]``    ``scan_out[7]``    ``hclk``     165
=====  ================  =================  ===========  ==========

The design holds 3,283 flops (3,118 on ``pix_clk`` and 165 on ``hclk``),
and the stitcher writes the order to ``scan_chains.txt`` beside the
database. The lengths in the table are those that the scan shift check
(``scripts/scan_shift_check.py``, a shift simulation of random bits through
all eight chains) read at ``scan_out`` on the final netlist of R48, and it
passed there; rev B adds no flop, so its chains are the same.

Shift runs as follows:

- Hold ``test_mode`` at 1 for the whole test. The reset synchronizers then pass
  the pins through, and every clock gate passes the clock while ``scan_en`` is
  high.
- Hold ``hresetn`` and ``pix_rst_n`` at 1 (released).
- Set ``scan_en`` to 1 and run both clocks at 25 MHz, in phase.
- Shift as many cycles as the longest chain in the table holds, to load or
  unload every chain. Each chain shorter than the longest takes padding bits
  at the start of each load.
- Drive ``scan_in`` and sample ``scan_out`` within the 4 ns budgets above.

The SRAMs stay live during shift. Their select, address and data pins are
driven from chained flops, so a shift writes random data into them and can
read and write one address on both ports at once. Their contents are lost, and
the first read after shift must follow a reset of the block. The testbench
turns its own collision check off for the shift of its minimum-reset run for
this reason.

Only ``func`` and ``shift`` are constrained and signed off. Capture with
``scan_en`` at 0 and ``test_mode`` at 1 was not timed.

SRAM figures are estimates
--------------------------

The kit's SRAM macros come with a typical view only (1.8 V, 25 C). Every figure
that rests on that view is an estimate:

- the SRAM arcs in all three Liberty views of the block, including the half-cycle
  line-buffer reads, which use the typical view with a 10% cell-delay derate at
  ss and ff,
- the block's power (73.26 mW at tt in R48, 51.31 mW of it in the macros),
- the IR-drop analysis, which counts 4 mW for each 1024x8 macro and 3 mW for
  each 256x32 macro, and the IR figures above.

Rev A and rev B
---------------

Rev B keeps the clock tree, macros, pins, power grid and outline of rev A. It
adds, resizes or swaps cells and moves at most 3% of the instances. It adds no
flop, so the chains keep their flops, and it is proved equivalent to rev A's
netlist. Setup WNS and TNS stay at zero in every mode. The LEF is therefore
the same for both, and the parent can exchange the netlist, GDS, SPEF and
Liberty of one revision for the other without touching its floorplan.

===========================  =======  =======
target                       rev A    rev B
===========================  =======  =======
hold uncertainty             40 ps    60 ps
max transition, data nets    1.5 ns   1.0 ns
max transition, clock nets   0.5 ns   0.5 ns
hold buffers, of cell area   < 6%     < 8%
===========================  =======  =======

Every other target, including the port budgets, is the same for both. Rev
B's last run started from R48's final database (record R48): setup -0.217
ns at ss (36 endpoints), hold +0.058 ns at ff with 60 ps, 191 cells added,
224 resized, none removed and 122 moved (0.30%), no flop added, rev A's
tree with ``hclk`` port skew 0.379 ns, no routing violation, LVS with no
open or short, no DRC marker and no antenna net; 27 data pins stay over the
1.0 ns slew limit at ss (worst 1.125 ns). Both misses lie on one path
through six split buffers in series, and rev B is not signed off. Rev B's
views were built from this run (``make handoff REVISIONS=revb``).

Building the views
------------------

``make handoff`` writes the views of every revision from its routed database
into ``build/handoff/reva`` and ``build/handoff/revb``. The constraints of each
mode are the SDC files that the revision's sign-off configuration lists for
that mode.

=======================  ==========================  ==========================================
variable                 default                     meaning
=======================  ==========================  ==========================================
``REVISIONS``            ``reva revb``               revisions to build
``HANDOFF_DIR``          ``build/handoff``           output folder
``HANDOFF_SOURCE_reva``  ``build/flc``               routed build folder of rev A, with
                                                     ``final.odb``, ``final.gds`` and ``final.v``
``HANDOFF_SOURCE_revb``  ``build/flc_revb``          the same for rev B
``HANDOFF_CONFIG_reva``  ``signoff/flc.toml``        sign-off configuration of rev A, whose
                                                     ``[[mode]]`` tables give the SDC
``HANDOFF_CONFIG_revb``  ``signoff/flc_revb.toml``   the same for rev B
=======================  ==========================  ==========================================

=============================  ===============================================================
file                           content
=============================  ===============================================================
``flc.gds``                    layout with the SRAM and cell layouts merged
``flc.v``                      routed netlist without physical-only cells
``flc.lef``                    abstract: pins, supply straps, obstructions
``flc_<corner>.spef``          parasitics at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
``flc_<corner>.lib``           timing model at that corner
``flc_func.sdc``,              constraints of each mode with the clock tree built, every
``flc_shift.sdc``              reference resolved
``flc_<corner>.sdc``           the ``func`` constraints each timing model was written from
``flc.sha256``                 checksums of the views
=============================  ===============================================================

Each Liberty view is written in an OpenROAD session with only its corner
loaded, because with several corners the fast view gets the slow
clock-to-output. Its constraints leave out ``set_driving_cell``, which
``write_timing_model`` would count into every arc. The timing models describe
``func`` only. ``write_timing_model`` lists ``vccd1`` and ``vssd1`` as inputs
without arcs, and the SDC derates name the SRAM cells under the kit's library
names.

The target fails when any view is missing or empty. It then reads the LEF back
and checks the pins of each edge and their order against the interface, the
supply straps at both ends, and obstructions over the core and every macro on
li1 to met4, and checks that each Liberty view has exactly the abstract's
signal pins. A copy with two west pins swapped and a copy without obstructions
must fail that check on every run.

On R48's database, rev A's views took 4 min at one thread, beside rev B's
ECO (R46's 2 min 10 s). The
check read 29 pins on the west edge, 27 on the east edge, 107 on the south
edge and none on the north edge, each in the interface's order, 21
``vccd1`` and 22 ``vssd1`` straps reaching both ends, and 163 pins in each
Liberty view, none differing from the abstract; both broken copies failed as
they must.

Open misses
-----------

These are the open items of ``signoff/pending`` and of the own checks, as
run R48 left them (0e5c50d). Rev A's sign-off passes every group (SIGNOFF
PASS). The views above are R48's.

===============  =====================================================================================
item             figure
===============  =====================================================================================
clock-net slew   no clock-net pin over 0.5 ns by the project's check (worst 0.392 ns); sign-off holds
                 these pins to the 1.5 ns data limit (a ``tool:`` row, tried again on R48)
SRAM pin slew    the SRAM address and mask pins are held to the SDC's limit; the plan's 31 ps is met
                 by no sky130hd cell (design review DR-03)
rev B            on R48's final database: setup -0.217 ns at ss (36 endpoints, ``st_sol_reg`` to
                 ``u_zone_stats.first_sum`` registers) and 27 data pins over the 1.0 ns slew limit at ss
                 (worst 1.125 ns), both on the output of ``_37372_`` (nor4_4) and the six split buffers
                 that rev B's three passes put in series behind it
===============  =====================================================================================

Rev A's GDS, LEF and views of R48 are signed off and serve floorplanning,
timing and integration at the parent. Rev B's are not fit for tape-out
until the misses above are closed.
