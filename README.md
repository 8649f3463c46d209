# Petrel-FLC

Petrel-FLC is the zone-adaptive flicker corrector of a surround-view camera ISP,
between defect correction and HDR merge. It takes two 12-bit Bayer pixels a cycle
at 75 MHz, holds two lines in six SRAM macros, measures the green level of each
row pair in 32 column zones, tracks the banding that a rolling shutter records
under a flickering light (90 to 1,000 Hz), and multiplies every pixel by a gain
interpolated from per-zone gain nodes. Raw and smoothed phasors, and the gain
nodes, live in two more macros. Configuration and status go through a 32-bit
AHB-Lite slave on a 50 MHz fabric clock. The block is one flat level, `flc`, in
sky130hd with eight OpenRAM macros and about 36,700 cells.

<img src="doc/flc_layout.png" alt="layout" width="480">

The picture is the routed database of run R43's route stage, the mended RTL
of issue 25 (`scripts/layout_picture.py --wires` on its `route.def`, commit
995c23e): macros in grey, signal wires on met1 to met4 in light colours
(met3 orange, met4 lilac).

**Status: not signed off; release 1.0 not declared.** The newest rev A run is
R39 (record R38-R41 in `runs/`): R35's routed database (route stage at
9636516) and R37's first ECO pass (f71acd5), then a second pass at 75e1f0e
and a third at 950073e, with the reset synchronizer pins taken off the
port's delay cell, long nets given repeaters half way instead of bigger
drivers, and stray clock-net diodes moved to their drivers; then finishing,
the own checks and the whole sign-off at 950073e. Every setup, hold,
recovery and removal item passes (setup +0.241 ns at ss, hold +0.072 ns at
ff), every clock item passes (clock pins at tt 130.11 ps at most, hclk port
skew 0.592 ns against 0.6), no pin is over the slew limit, and LVS passes
with 167 of 167 items. What stays open, each under its row in
`signoff/pending`: one SRAM output at 27.81 fF against 27.56 fF, 7 antenna
nets at SRAM inputs, and 6 router spacing markers and 5 DRC (`m4.2`) at the
phasor RAMs' west pins. That run read SIGNOFF FAIL only because the rows of
the two groups that now pass were still listed; with them removed, the whole
sign-off of the same database (a copy, two threads, 48 minutes) reads
**SIGNOFF OPEN with 25 groups passed**, open: routing, antenna, drc and
electrical, the best rev A verdict so far (R34: OPEN with 24). The own clock check passes:
pix_clk skew 0.498 ns and insertion 3.367 ns, hclk 0.688 and 2.722 ns, no
clock-net pin over 0.5 ns.

The phasor RAMs' spacing markers come from their side pins' centres
standing 0.15 um off the met3 tracks, so that the router's wire on a track
overhangs the pin. The floorplan now moves both RAMs onto the tracks
(967e3df); the pin access probe then left no marker, against 7 as placed.
That floorplan is routed in run R41, a clean run from 967e3df: its route
stage ended with 474 router markers, every one NS Metal at those pins (the
kind that the ECO's pin edge patches mend), and none of the spacing
markers that R35's route stage had (14 on met4, 4 on met3), with setup
+0.154 ns at ss and hold +0.065 ns at ff. Its ECO, finishing and sign-off
at 950091e, and rev B on it, were running at this landing (a first start at
7ecd04c stopped in the ECO on a fault of the new repeaters, mended in
950091e). HEAD's `make signoff` therefore does not reproduce R39, whose
placement is R35's.

Rev B's best run is still its second pass on R34's final database (record
R36-R37, 8692ddc, signed off by hand at 1aabecc): SIGNOFF FAIL with 23
groups passed; hold at 60 ps and LVS pass, setup misses by 0.0045 ns on one
endpoint, and 65 slew pins over 1.0 ns, 45 capacitance pins, 8 antenna
nets, 7 spacing markers and 8 DRC are open. Rev B now runs three passes with
rev A's near-limit split (806ce37); its run on R39's final database had not
ended at this landing. Neither revision is signed off. Rev A's hand-off
views were last built from R37's database (`make handoff REVISIONS=reva`);
rev B's last views are R33's. Release 1.0 is not declared: a clean `make
signoff` takes longer than one working session and has not run since R31.

Met on the current design: the bench, coverage and mutants, the early
sign-off and the floorplan, crossing, four-state and scan checks of CI,
setup, hold, recovery and removal, clock-pin transition and port skew, data
transition, LVS, IR drop, power and the own clock check after routing
(R39), gate-level simulation of both netlists and equivalence (R39), the
band bars after placement and after the tree, and zero global-route
overflow.

## Targets and results

Rev A is the routed design at the specification's rev A margins; rev B is
the timing ECO on rev A's routed database at the qualification margins (hold
uncertainty 60 ps, data slew 1.0 ns, hold buffers under 8%). Figures name the
run (records in `runs/`) and the commit that made them.

| target | limit (rev A / rev B) | rev A measured | rev B measured |
|---|---|---|---|
| pixel rate | at least 150 Mpixel/s | 150.0 Mpixel/s (sign-off bench, R39, 950073e) | same RTL |
| latency | 2 lines + 16 cycles | 2 lines + 9 cycles (bench, CI at 8c92ba7) | same RTL |
| bench against the model | bit for bit | 16 of 16 items pass (R39, 950073e) | same RTL |
| coverage (lines, branches) | 90% | 99.9%, 99.0% (R33, 18f18e5); the coverage group passes in R39 | same RTL |
| mutants caught | 26 of 30, 14 of 20 control | 100% of both sets (R33, 18f18e5); the mutants group passes in R39 | same RTL |
| cells (HARMONICS = 1) | nearest 37,000 | 36,708 cells synthesized; 282,081 um2 of cells in the final database (R39, 950073e) | 200 cells added, 304 resized, 195 moved (0.48%), no flop added (own check, R35 rev B second pass, 8692ddc, on R34) |
| die and starting utilization | 1.6:1 at 48%, frozen | 1916.92 x 1198.075 um; 39.76% with the node-store netlist (R28, e87ce72) | frozen |
| band density, north / middle / south | middle at most 65% placed, 68% after the tree | 34.8 / 62.3 / 28.0% placed; middle 66.2% after the tree and repair (R35's placement and route stage, 9636516; check passes in R39); R41's placement 35.3 / 62.2 / 27.7% (967e3df) | frozen |
| global route overflow | 0 | 0 after the tree and after repair (R35, 9636516); the ECO's guides from a copy without signal wires put no net inside a macro (R39, 950073e); 0 after R41's tree (967e3df) | guides from a copy without signal wires: 6 of 141 changed nets over twice their half-perimeter plus 200 um, none inside a macro (R35 rev B second pass, 8692ddc) |
| setup after routing, func, ss | WNS and TNS 0 | +0.241 ns, and every recovery and removal item met (recovery +0.472 ns) (sign-off, R39, 950073e); R37: -0.292 ns on the recovery of `hresetn` into `u_hrst_pix` | -0.0045 ns on 1 of 6,864 endpoints (sign-off, R35 rev B second pass, 8692ddc); the first pass +0.058 ns |
| hold after routing at ff | 0 (40 / 60 ps uncertainty) | +0.072 ns (R39, 950073e) | +0.060 ns at 60 ps uncertainty (R35 rev B second pass, 8692ddc) |
| detailed route | no violations | 6 met4 spacing markers at the phasor RAMs' west pins by sign-off, 44 router markers on the final database (R39 on R35's route stage, 950073e); the floorplan that puts those pins on the tracks (967e3df) is not yet routed in full | 7 met4 spacing markers, no short (R35 rev B second pass, 8692ddc) |
| max transition and load, data | 1.5 / 1.0 ns | 0 pins over 1.5 ns at any corner; 1 over capacitance, `u_smooth_ram` `dout1[1]` at 27.81 fF against 27.56 fF (R39, 950073e); R37: 29 slew pins up to 3.834 ns | 65 pins over 1.0 ns at ss (worst 1.52 ns), 45 over capacitance, rev A's phasor RAM read data pins of R34 (R35 rev B second pass, 8692ddc) |
| max transition, clock nets | 0.5 ns | 0 of 4,267 clock-net pins over at ss, worst 0.434 ns (own check, R39, 950073e); R35 30 of 4,257 (1.052 ns); sign-off's electrical group held these pins to the 1.5 ns data limit (a `tool:` row, tried again at 1.6d) | frozen tree, R34's 46 pins (own check at 17a88fb) |
| clock pins at tt | 150 ps | 0 of 3,281 over, worst 130.11 ps at `cfg_regs[13]_reg` (R39, 950073e); R37 6 over (155.67 ps) | 0 of 3,281 over, worst 144.17 ps (R35 rev B second pass, 8692ddc) |
| clock skew / insertion per domain | 0.7 / 3.5 ns | pix_clk 0.498 / 3.367 ns, hclk 0.688 / 2.722 ns at ss (own check, R39, 950073e) | R34's frozen tree: pix_clk 0.782 / 3.630 ns at ss (own check, R35 rev B second pass, 8692ddc) |
| port registers from the mean arrival | 0.5 / 0.6 ns | pix_clk 0.188 ns, hclk 0.592 ns at ss (R39, 950073e) | pix_clk 0.307 ns, hclk 0.347 ns at ss (R35 rev B second pass, 8692ddc) |
| hold buffers | under 6% / 8% | 0.17% of cell area, 47 buffers (own check, R39, 950073e) | 0.25% of cell area, 69 buffers (own check, R35 rev B second pass, 8692ddc) |
| static IR drop | 2% per rail | 0.104% vccd1, 0.116% vssd1 (R39, 950073e) | 0.105% vccd1, 0.116% vssd1 (R35 rev B second pass, 8692ddc) |
| DRC, LVS, antennas | clean | 5 DRC (`m4.2` at the phasor RAMs' west pins), LVS 167 of 167 items, 7 antenna nets, all at SRAM inputs (three address, three data, one clock) (R39, 950073e) | 8 DRC (7 m4.2, 1 npc.2), LVS 172 of 172 items, 8 antenna nets at SRAM inputs (R35 rev B second pass, 8692ddc) |
| scan chains | 8, flush through every chain | 8 chains of 446, 446, 446, 445, 445, 445, 445 and 163 flops pass on the final netlist (R39, 950073e) | no flop added (own check, R35 rev B second pass, 8692ddc) |
| power at tt, workload | estimate | 73.42 mW (R39, 950073e); 51.33 mW of R33's 72.40 mW in the SRAMs | 72.39 mW (R35 rev B second pass, 8692ddc) |

Rev A meets the function targets (pixel rate, latency, bench, coverage,
mutants), the cell count, the outline, the band bars, global-route
overflow, setup, hold, data and clock transition, clock-pin slew, port
skew, clock skew and insertion (own check), the hold-buffer share, LVS, IR
drop and the scan chains (R39). It misses the detailed route and DRC at
the phasor RAMs' west pins, one SRAM output's load (0.9% over) and
antennas at SRAM inputs. Rev B's best trial (R35) meets setup, hold at 60 ps, the frozen
items, the move and hold-buffer shares and equivalence, and misses
transition and load, routing, DRC, LVS and antennas.

## RTL freeze

The RTL was frozen at commit ed5cc26, and the outline that joins the limits
follows from it (run R10): 275,970 um2 of cells, 1,601,065 um2 of macros, a
core of 1868.52 x 1164.16 um at 48% and a die of 1916.92 x 1198.08 um (1.6:1).
After freeze an RTL change needs a reason from a report, a review finding or
a failing test. One change was made, for the routing of R16 and R17: the gain
node store moved into the smoothed phasor RAM and the band crossings became
register to register (run R19, merged at 4e14dd0, reviewed in the design
review's third round). That took the design from 40,487 to 36,716 cells and
from 277,285 to 228,310 um2, so the frozen outline now starts at 39.8%.

Three more changes came after freeze, each with a failing test as its
reason: a sof is no longer accepted while row H-1 of an ended frame has yet
to start (after a refused sof that row came out with the next frame's line
length, or was overwritten by its row 1), the row count stops at 2,046 and
2,047 so that frames of more than 2,048 lines keep every row, and the
handshake halves are cleared on the other domain's reset from a copy
asserted on their own clock, so that the configuration capture can no
longer load a mix of two words (the reset-crossing check of `make
check-crossings`). Synthesis gives 36,652 cells with all three (R43,
d146d80), against 36,716 before.

## Using it

Tools come with the machine: `signoff` (the project's sign-off command, required),
Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD, KLayout, Python 3
with NumPy, and the sky130A kit under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the function checks (lock, design, bench, coverage, mutants), the flow through placement, the early sign-off run on the placed database, the floorplan and scan check, the crossing check, the four-state run and the scan shift simulation through all eight chains, each with its bad-input cases |
| `make bench` | the bench on RTL through signoff |
| `make model` | the reference model's own checks and the full-size 1080p60 run (many minutes) |
| `make cases` | regenerates the vector cases in `tests/cases` from the model |
| `make place`, `make groute` | flow stages; each writes `build/flc/<stage>.odb` and reruns only when its inputs' content changes |
| `make cts route eco eco2 eco3 finish views` | later stages: clock tree, routing, three ECO passes (the first on the route stage's extracted parasitics, each later one on the pass before's), GDS and the ss and ff timing views in `build/flc` |
| `make signoff` | every stage to GDS, the views, the own checks (floorplan, bands after the tree, crossings, four-state, clock tree, scan shift through the final netlist, router markers by area) and the whole sign-off run into `build/signoff/full`, then rev B: its ECO, its own checks and its sign-off into `build/signoff/revb`; every check runs whatever the one before it found, and `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | the hand-off views of rev A and rev B from their routed databases into `build/handoff/<rev>/`: GDS, LEF, netlist, SPEF and Liberty at ss, tt and ff (one OpenROAD session per corner), and the SDC of each mode; see the integration notes |
| `make revb` | the rev B timing ECO (`eco/revb.tcl`, three passes: each later one repairs again on the pass before's extracted SPEF) on a copy of `build/flc/final.odb` in `build/flc_revb/`, with its GDS, DEF, netlist and SPEF |
| `make check-revb`, `make signoff-revb` | rev B's own checks against rev A's database (cells moved, flops added, hold-buffer share, macros, supply grid, each with a broken copy that must fail) and its whole sign-off |
| `make check-floorplan`, `make check-bands` | outline, utilization, macros, keep-outs, pin sides, layers, bands and scan chains on the placed database, and the middle band after the tree and repair (at most 68%) |
| `make check-clocks` | skew and insertion of each clock, the transition on every clock-net pin (0.5 ns) and the hold-buffer share on the final database, with three broken copies that must fail |
| `make four-state` | a four-state Icarus run of the synthesized netlist in which no control output may be unknown after reset, and its bad-input case |
| `make pin-access-probe` | the router's access to the turned phasor RAMs' met4 pins on a cut-down copy of `route_global.odb`: route, patch (`flow/pin_patch.tcl`) as the ECO stage does, and the router's checker afresh; prints the marker counts (about two minutes) |
| `make drc-bins`, `make crossing-slack`, `make sram-pin-slew` | reports, not checks: the router's markers by type, layer and 100 um square, the worst setup slack of the paths across a macro row (`CROSSING_STAGE=cts` at global route, `final` on extracted parasitics), and the transition at the SRAM address and mask pins on the final database at ss (DR-03) |
| `ROUTE_ALLOW_OVERFLOW=1` | lets routing go on to detailed routing with global-route overflow or a setup miss; R16, R17 and the fallback route of R23 used it |
| `ROUTE_ITERATIONS=N`, `ECO_ROUTE_ITERATIONS=N`, `REVB_ROUTE_ITERATIONS=N` | bound the detailed-route rounds of routing (default 24), of each ECO pass (16) and of rev B's ECO (16) |
| `ECO_REPAIR_ROUNDS=N`, `ECO_MOVE_LIMIT=UM` | each ECO pass repairs and legalizes in up to N rounds (default 3), ending early when legalization moved no free cell farther than UM (default 20); moved cells' nets are estimated again before the next round |
| `ECO_TOUCHUP_ROUNDS=N`, `ECO_TOUCHUP_ITERATIONS=N` | after the ECO route, up to N passes (default 2) of pin edge patches each followed by a short detailed route of N rounds (default 8); the last pass only patches |
| `ECO_ANTENNA_ROUNDS=N` | after each ECO route (rev A's passes and rev B), up to N rounds (default 2) of `check_antennas`, a `diode_2` beside each standard-cell input over a ratio, and a short route of those nets; the nets whose global-route guides lie inside a macro are counted ahead of each ECO route (`scripts/guide_crossings.tcl` counts them on any database) |

`build/` may be a link to a cache folder; it is never committed. The routing
and ECO variables enter their stage's stamp, so changing one runs that stage
again. `make ci` took about 23 minutes on a clean clone with an empty HOME at
38adf8b, beside a routing run on ten threads.

## Sign-off

The `signoff` command is the sign-off, and only SIGNOFF PASS signs the design
off. Until then every miss stands in `signoff/pending` with its figure, and
the project's own scripts cover what `signoff` does not measure (utilization,
bands, skew and insertion, hold-buffer share, pin order, scan chains and the
four-state run). One item stands open against the command itself (a
`tool:` row in `signoff/pending`): its electrical group held the clock-net
pins to the 1.5 ns data limit and not to the SDC's 0.5 ns clock-path limit,
so `make check-clocks` measures the clock nets' transition in its place. `signoff/flc.limits.toml` and `signoff/flc_revb.limits.toml`
are the locked limits and are never edited here.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `flc` on top |
| `tb/` | the self-checking testbench and quiet SRAM simulation models |
| `model/` | the bit-exact reference model, its checks, the vector generator and the full-size run |
| `tests/cases/` | vector cases written by `model/gen_cases.py` |
| `flow/` | constraints by mode and one Tcl script per flow stage, and the hand-off rules |
| `scripts/` | own checks and reports: floorplan and bands, crossings, clock tree and hold buffers, scan shift, four-state, ECO limits, router markers by area, crossing slack, the layout picture |
| `eco/` | the rev B timing ECO: its script, its margins over each mode's SDC, and its make rules |
| `signoff/` | sign-off configuration for rev A and rev B, the locked limits, and `signoff/pending`, the one list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
