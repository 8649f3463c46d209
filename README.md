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

The picture is rev A's final database of run R34 (`scripts/layout_picture.py
--wires` on its `final.def`, commit 4394fe5 on branch `r34`): macros in grey,
signal wires on met1 to met4 in light colours (met3 orange, met4 lilac).

**Status: not signed off; release 1.0 not declared.** Rev A's last sign-off
is run R34 (record in `runs/`): R33's routed database, unchanged stages up
to the route, then two ECO passes with antenna diodes, finishing and the
whole sign-off (first pass at 494311a, second pass and after at 4394fe5,
which changes only `flow/eco_route.tcl` against it and adds
`scripts/guide_crossings.tcl`). It reads **SIGNOFF OPEN
with 24 groups passed and none failed**: setup (+0.190 ns) and hold (+0.052
ns) in every mode and corner, LVS (170 of 170 items), IR drop, power and
every clock item pass. Open, each under its row in `signoff/pending`: 42
capacitance pins (the phasor RAMs' read data pins, worst 57.11 fF against
27.56 fF; the nearest rows lie up to 150 um along the blocked gap from a
pin) and 6 slew pins (1.53 to 1.54 ns on one scan-enable branch), 2 antenna
nets (both SRAM inputs), 6 router spacing markers at the phasor RAMs' west
pins and 12 DRC violations (11 `m4.2` at those pins, one `npc.2`). The own clock check reads pix_clk
skew 0.804 ns and insertion 3.638 ns at ss against 0.7 and 3.5 ns.

HEAD differs from R34 in three places that no routed run has yet carried to
sign-off: soft windows of rows at the read data pins (f3501a1), a clock tree
that splits its slow pix_clk stages (779ce30; at the tree stage pix_clk
sinks 2.428 to 2.770 ns against 2.651 to 3.202 ns), and the route stage's
antenna repair with the gap blockages lifted (9636516). Run R35 carries all
three and was in its route stage when this landed, so HEAD's `make signoff`
would not reproduce R34. Rev B's best trial is R35's, on R34's final
database with guides from a copy without signal wires (17bf917): it meets
setup (+0.058 ns at ss) and hold at 60 ps, but misses transition and load
(444 slew pins over 1.0 ns, 46 capacitance pins), routing and LVS (one
three-net short), antennas (6 SRAM inputs) and DRC (8). Neither revision is
signed off.

Met on the current design: the bench, coverage and mutants, the early
sign-off and the floorplan, crossing, four-state and scan checks of CI
(76e8521), setup, hold, LVS, IR drop, power, clock-pin slew and port skew
after routing (R34), gate-level simulation of both netlists and
equivalence (R34), the band bars after placement and after the tree, and
zero global-route overflow.

## Targets and results

Rev A is the routed design at the specification's rev A margins; rev B is
the timing ECO on rev A's routed database at the qualification margins (hold
uncertainty 60 ps, data slew 1.0 ns, hold buffers under 8%). Figures name the
run (records in `runs/`) and the commit that made them.

| target | limit (rev A / rev B) | rev A measured | rev B measured |
|---|---|---|---|
| pixel rate | at least 150 Mpixel/s | 150.0 Mpixel/s (sign-off bench, R34, 4394fe5) | same RTL |
| latency | 2 lines + 16 cycles | 2 lines + 9 cycles (bench, CI at 8c92ba7) | same RTL |
| bench against the model | bit for bit | 16 of 16 items pass (R34, 4394fe5) | same RTL |
| coverage (lines, branches) | 90% | 99.9%, 99.0% (R33, 18f18e5); the coverage group passes in R34 | same RTL |
| mutants caught | 26 of 30, 14 of 20 control | 100% of both sets (R33, 18f18e5); the mutants group passes in R34 | same RTL |
| cells (HARMONICS = 1) | nearest 37,000 | 36,708 cells synthesized; 281,421 um2 of cells in the final database (R34, 4394fe5) | 144 cells added, 270 resized, 173 moved (0.43%), no flop added (own check, R35 rev B trial, 17bf917) |
| die and starting utilization | 1.6:1 at 48%, frozen | 1916.92 x 1198.075 um; 39.76% with the node-store netlist (R28, e87ce72) | frozen |
| band density, north / middle / south | middle at most 65% placed, 68% after the tree | 35.0 / 62.2 / 29.1% placed (R31, 8ba0a2b); middle 66.9% after the tree and repair in R28 (e87ce72) | frozen |
| global route overflow | 0 | 0 after the tree and after repair (R31, 9f623e9) | guides from a global route of a copy without signal wires: none inside a macro, 8 of 900 changed nets over twice their half-perimeter plus 200 um, against 82 on the routed database (R35 rev B trial, 17bf917) |
| setup after routing, func, ss | WNS and TNS 0 | +0.190 ns, TNS 0; met in every mode and corner (sign-off, R34, 4394fe5) | +0.058 ns, TNS 0, extracted; the slack group passes every item but its stale pending row, since removed (sign-off, R35 rev B trial, 17bf917); R34's trial -2.303 ns |
| hold after routing at ff | 0 (40 / 60 ps uncertainty) | +0.052 ns (R34, 4394fe5) | +0.058 ns at 60 ps uncertainty, extracted (R35 rev B trial, 17bf917) |
| detailed route | no violations | 6 met4 spacing markers by sign-off, 35 by the router's checker afresh (R34, 4394fe5) | 7 met4 spacing markers and 3 met1 shorts by sign-off, 44 by the checker afresh (R35 rev B trial, 17bf917) |
| max transition and load, data | 1.5 / 1.0 ns | 6 pins over 1.5 ns at ss (worst 1.537 ns), 42 over capacitance (worst 57.11 fF) (R34, 4394fe5) | 444 pins over 1.0 ns at ss (median 1.04 ns, worst 4.074 ns), 46 over capacitance (sign-off, R35 rev B trial, 17bf917) |
| max transition, clock nets | 0.5 ns | 46 of 4,098 clock-net pins over at ss, worst 0.807 ns (own check at 17a88fb on R34's final database; the timer applied only the 1.5 ns data limit to them); R35: 30 of 4,257, worst 1.052 ns at the hclk leaves of the south edge | frozen tree, as rev A |
| clock pins at tt | 150 ps | 0 of 3,281 over, worst 133.98 ps (R34, 4394fe5) | frozen tree; the clocks group passes (R35 rev B trial, 17bf917) |
| clock skew / insertion per domain | 0.7 / 3.5 ns | pix_clk 0.804 / 3.638 ns, hclk 0.454 / 2.169 ns at ss (own check, R34, 4394fe5) | pix_clk 0.802 / 3.653 ns at ss, rev A's frozen tree (own check, R35 rev B trial, 17bf917) |
| port registers from the mean arrival | 0.5 / 0.6 ns | pix_clk 0.319 ns, hclk 0.348 ns at ss (R34, 4394fe5) | frozen tree, as rev A; sign-off's clock items pass (R35 rev B trial, 17bf917) |
| hold buffers | under 6% / 8% | 0.25% of cell area, 68 buffers (own check, R34, 4394fe5) | 0.25% of cell area, 69 buffers (own check, R35 rev B trial, 17bf917) |
| static IR drop | 2% per rail | 0.105% vccd1, 0.116% vssd1 (R34, 4394fe5) | the ir group passes (R35 rev B trial, 17bf917) |
| DRC, LVS, antennas | clean | 12 DRC (11 m4.2, 1 npc.2), LVS 170 of 170 items, 2 antenna nets at SRAM inputs (R34, 4394fe5) | 8 DRC (7 m4.2, 1 npc.2), LVS 171 of 172 items (one short), 6 antenna nets at SRAM inputs (R35 rev B trial, 17bf917) |
| scan chains | 8, flush through every chain | 8 chains of 446, 446, 446, 445, 445, 445, 445 and 163 flops pass on the final netlist (R34, 4394fe5) | no flop added (own check, R35 rev B trial, 17bf917) |
| power at tt, workload | estimate | 72.31 mW (R34, 4394fe5); 51.33 mW of R33's 72.40 mW in the SRAMs | 72.39 mW (R35 rev B trial, 17bf917) |

Rev A meets the function targets (pixel rate, latency, bench, coverage,
mutants), the cell count, the outline, the band bars, global-route
overflow, setup, hold, clock-pin slew, port skew, the hold-buffer share,
LVS, IR drop and the scan chains. It misses the detailed route, data
transition and load, clock skew and insertion (own check), DRC and
antennas. Rev B's best trial (R35) meets setup, hold at 60 ps, the frozen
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
| `make revb` | the rev B timing ECO (`eco/revb.tcl`, two passes: the second repairs again on the first's extracted SPEF) on a copy of `build/flc/final.odb` in `build/flc_revb/`, with its GDS, DEF, netlist and SPEF |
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
