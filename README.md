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

The picture is rev A's final database of run R33 (`scripts/layout_picture.py
--wires` on its `final.def`, commit 18f18e5): macros in grey, signal wires on
met1 to met4 in light colours (met3 orange, met4 lilac).

**Status: not signed off; release 1.0 not declared.** Rev A's last sign-off
is run R33 (record R32-R33 in `runs/`): R31's routed database, unchanged
stages up to the route, then two ECO passes, finishing and the whole
sign-off at 18f18e5. It reads SIGNOFF FAIL with 23 groups passed: setup
(+0.162 ns) and hold (+0.050 ns) in every mode and corner, LVS (170 of 170
items), IR drop, power, and every clock item of sign-off (the clock group
failed only on its stale pending row, now removed). Still open, each with its
row in `signoff/pending`: 32 slew and 31 capacitance pins (the phasor RAMs'
read data pins, whose wires go round their macros), 57 antenna nets, 7
router spacing markers and 13 DRC violations at the phasor RAMs' west pins
(one `npc.2`). The own clock check reads pix_clk skew 0.769 ns and insertion
3.620 ns at ss against 0.7 and 3.5 ns. Rev B, the ECO on R33's final database (f380e64, finishing c7e9d81), reads SIGNOFF FAIL with 22 groups passed: setup +0.173 ns and hold +0.056 ns at 60 ps, equivalence to rev A's netlist, the frozen items, IR and power pass, and slack and clocks fail only on stale pending rows, removed here. Its route did not converge (804 router violations, most of them wires through the macros), so routing, DRC (599), LVS (168 of 171), antennas (93) and slew (450 pins over 1.0 ns) are open. Neither revision is signed off.

Met on the current design: the bench, coverage and mutants, the early
sign-off and the floorplan, crossing, four-state and scan checks of CI
(f380e64), setup, hold, LVS, IR drop, power, clock-pin slew and port skew
after routing (R33), gate-level simulation of both netlists and
equivalence (R33), the band bars after placement and after the tree, and
zero global-route overflow.

## Targets and results

Rev A is the routed design at the specification's rev A margins; rev B is
the timing ECO on rev A's routed database at the qualification margins (hold
uncertainty 60 ps, data slew 1.0 ns, hold buffers under 8%). Figures name the
run (records in `runs/`) and the commit that made them.

| target | limit (rev A / rev B) | rev A measured | rev B measured |
|---|---|---|---|
| pixel rate | at least 150 Mpixel/s | 150.0 Mpixel/s (sign-off bench, R33, 18f18e5) | same RTL |
| latency | 2 lines + 16 cycles | 2 lines + 9 cycles (bench, CI at 8c92ba7) | same RTL |
| bench against the model | bit for bit | 16 of 16 items pass (R33, 18f18e5) | same RTL |
| coverage (lines, branches) | 90% | 99.9%, 99.0% (R33, 18f18e5) | same RTL |
| mutants caught | 26 of 30, 14 of 20 control | 100% of both sets (R33, 18f18e5) | same RTL |
| cells (HARMONICS = 1) | nearest 37,000 | 36,708 cells synthesized; 40,883 placed cells, 282,789 um2 in the final database (R33, 18f18e5) | 133 cells added, 269 resized, 176 moved (0.43%), no flop added (R33 rev B, own check) |
| die and starting utilization | 1.6:1 at 48%, frozen | 1916.92 x 1198.075 um; 39.76% with the node-store netlist (R28, e87ce72) | frozen |
| band density, north / middle / south | middle at most 65% placed, 68% after the tree | 35.0 / 62.2 / 29.1% placed (R31, 8ba0a2b); middle 66.9% after the tree and repair in R28 (e87ce72) | frozen |
| global route overflow | 0 | 0 after the tree and after repair (R31, 9f623e9) | incremental; some of its guides cross the macros (R33 rev B) |
| setup after routing, func, ss | WNS and TNS 0 | +0.162 ns, TNS 0; met in every mode and corner (sign-off, R33, 18f18e5) | +0.173 ns, TNS 0, every mode and corner (sign-off, R33 rev B, f380e64) |
| hold after routing at ff | 0 (40 / 60 ps uncertainty) | +0.050 ns (R33, 18f18e5) | +0.056 ns at 60 ps uncertainty (R33 rev B, f380e64) |
| detailed route | no violations | 7 met4 spacing markers by sign-off, 37 by the router's checker afresh (R33, 18f18e5) | 804 router violations by sign-off, 861 by the checker afresh (R33 rev B, f380e64) |
| max transition and load, data | 1.5 / 1.0 ns | 32 pins over 1.5 ns at ss (worst 1.601 ns), 31 over capacitance (R33, 18f18e5) | 450 pins over 1.0 ns at ss (worst 1.626 ns), 32 over capacitance (R33 rev B, f380e64) |
| clock pins at tt | 150 ps | 0 of 3,281 over (R33, 18f18e5) | frozen tree, as rev A (R33 rev B) |
| clock skew / insertion per domain | 0.7 / 3.5 ns | pix_clk 0.769 / 3.620 ns, hclk 0.458 / 2.158 ns at ss (own check, R33, 18f18e5) | pix_clk 0.774 / 3.626 ns, hclk 0.459 / 2.167 ns at ss (own check, R33 rev B) |
| port registers from the mean arrival | 0.5 / 0.6 ns | pix_clk 0.325 ns, hclk 0.352 ns at ss (R33, 18f18e5) | frozen tree, as rev A; sign-off's clock items pass (R33 rev B) |
| hold buffers | under 6% / 8% | 0.25% of cell area (own check, R33, 18f18e5) | 0.25% of cell area, 69 buffers (own check, R33 rev B) |
| static IR drop | 2% per rail | 0.105% vccd1, 0.116% vssd1 (R33, 18f18e5) | 0.116% worst rail (R33 rev B) |
| DRC, LVS, antennas | clean | 13 DRC (12 m4.2, 1 npc.2), LVS 170 of 170 items, 57 antenna nets (R33, 18f18e5) | 599 DRC, LVS 168 of 171 items, 93 antenna nets (R33 rev B, f380e64) |
| scan chains | 8, flush through every chain | 8 chains of 446, 446, 446, 445, 445, 445, 445 and 163 flops pass on the final netlist (R33, 18f18e5) | no flop added (own check, R33 rev B) |
| power at tt, workload | estimate | 72.40 mW, 51.33 mW of it in the SRAMs (R33, 18f18e5) | 72.47 mW (R33 rev B) |

Rev A meets the function targets (pixel rate, latency, bench, coverage,
mutants), the cell count, the outline, the band bars, global-route
overflow, setup, hold, clock-pin slew, port skew, the hold-buffer share,
LVS, IR drop and the scan chains. It misses the detailed route, data
transition and load, clock skew and insertion (own check), DRC and
antennas. Rev B meets setup, hold at 60 ps, the frozen items, the move and hold-buffer shares and equivalence, and misses routing, DRC, LVS, antennas and slew, all from its unconverged route.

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
| `make cts route eco eco2 finish views` | later stages: clock tree, routing, two ECO passes (the first on the route stage's extracted parasitics, the second on the first pass's), GDS and the ss and ff timing views in `build/flc` |
| `make signoff` | every stage to GDS, the views, the own checks (floorplan, bands after the tree, crossings, four-state, clock tree, scan shift through the final netlist, router markers by area) and the whole sign-off run into `build/signoff/full`, then rev B: its ECO, its own checks and its sign-off into `build/signoff/revb`; every check runs whatever the one before it found, and `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `make handoff` | the hand-off views of rev A and rev B from their routed databases into `build/handoff/<rev>/`: GDS, LEF, netlist, SPEF and Liberty at ss, tt and ff (one OpenROAD session per corner), and the SDC of each mode; see the integration notes |
| `make revb` | the rev B timing ECO (`eco/revb.tcl`) on a copy of `build/flc/final.odb` in `build/flc_revb/`, with its GDS, DEF, netlist and SPEF |
| `make check-revb`, `make signoff-revb` | rev B's own checks against rev A's database (cells moved, flops added, hold-buffer share, macros, supply grid, each with a broken copy that must fail) and its whole sign-off |
| `make check-floorplan`, `make check-bands` | outline, utilization, macros, keep-outs, pin sides, layers, bands and scan chains on the placed database, and the middle band after the tree and repair (at most 68%) |
| `make check-clocks` | skew and insertion of each clock and the hold-buffer share on the final database, with two broken copies that must fail |
| `make four-state` | a four-state Icarus run of the synthesized netlist in which no control output may be unknown after reset, and its bad-input case |
| `make pin-access-probe` | the router's access to the turned phasor RAMs' met4 pins on a cut-down copy of `route_global.odb`: route, patch (`flow/pin_patch.tcl`) as the ECO stage does, and the router's checker afresh; prints the marker counts (about two minutes) |
| `make drc-bins`, `make crossing-slack`, `make sram-pin-slew` | reports, not checks: the router's markers by type, layer and 100 um square, the worst setup slack of the paths across a macro row (`CROSSING_STAGE=cts` at global route, `final` on extracted parasitics), and the transition at the SRAM address and mask pins on the final database at ss (DR-03) |
| `ROUTE_ALLOW_OVERFLOW=1` | lets routing go on to detailed routing with global-route overflow or a setup miss; R16, R17 and the fallback route of R23 used it |
| `ROUTE_ITERATIONS=N`, `ECO_ROUTE_ITERATIONS=N`, `REVB_ROUTE_ITERATIONS=N` | bound the detailed-route rounds of routing (default 24), of each ECO pass (16) and of rev B's ECO (16) |
| `ECO_REPAIR_ROUNDS=N`, `ECO_MOVE_LIMIT=UM` | each ECO pass repairs and legalizes in up to N rounds (default 3), ending early when legalization moved no free cell farther than UM (default 20); moved cells' nets are estimated again before the next round |
| `ECO_TOUCHUP_ROUNDS=N`, `ECO_TOUCHUP_ITERATIONS=N` | after the ECO route, up to N passes (default 2) of pin edge patches each followed by a short detailed route of N rounds (default 8); the last pass only patches |

`build/` may be a link to a cache folder; it is never committed. The routing
and ECO variables enter their stage's stamp, so changing one runs that stage
again. `make ci` took about 23 minutes on a clean clone with an empty HOME at
38adf8b, beside a routing run on ten threads.

## Sign-off

The `signoff` command is the sign-off, and only SIGNOFF PASS signs the design
off. Until then every miss stands in `signoff/pending` with its figure, and
the project's own scripts cover what `signoff` does not measure (utilization,
bands, skew and insertion, hold-buffer share, pin order, scan chains and the
four-state run). `signoff/flc.limits.toml` and `signoff/flc_revb.limits.toml`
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
