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

The picture is rev A's final database of run R51 (`scripts/layout_picture.py
--wires` on its `final.def`, commit f797592): macros in grey, signal wires
on met1 to met4 in light colours (met3 orange, met4 lilac).

**Status: the current RTL (bc401ef, the demodulator's mends for a stream
error while a frame's last pair is still being estimated) is not signed
off. Its layout, run R51 (f797592), was finished and read SIGNOFF FAIL
against the locked limits, 28 groups passed and one failed: clocks, the
port-register skew of hclk at ss (0.756 ns against 0.6 ns); the own clock
check reads hclk skew 0.896 ns against 0.7 ns. The cause is read and its
mend committed (7ab2a88), but it is not laid out (record R51, and the
`flc:clocks` row in `signoff/pending`). Rev B is not laid out on the
current RTL; its sign-off stands as SIGNOFF OPEN on R48, of the RTL before
bc401ef. Release 1.0 is not declared.** On R51 everything else passes:
setup +0.258 ns at ss, hold +0.086 ns at ff, no slew or capacitance pin
over, routing, DRC 3 of 3, LVS 165 of 165, antennas, RTL comparison,
equivalence, coverage, mutants and 24 gate-level runs, 73.94 mW, IR drop.
Its antenna stage took the nets that `make gds-antenna` lists at its 98%
margin from 46 (worst 261.7% of the met3 ratio) to none, and the kit's deck
reads no marker in the eight macro windows (`make gds-drc`). Sign-off's
drc group takes the kit's SRAMs as black boxes and its antenna group runs
`check_antennas`, which does not see the ratios of the streamed layout;
both stand as `tool:` rows in `signoff/pending` with these two own checks
in their place.

The last layout that was signed off is R49, of the RTL before bc401ef
(d6a80d9), whose stages ran at e051a97, 51f4a17 and ef100c3: SIGNOFF PASS
then, but its final GDS fails `make gds-antenna` at the 98% margin (3 nets,
98.6 to 99.8% of a ratio, none over 100%), so no signed-off layout passes
every own check. Its databases, and R48's, are no longer at hand; their
figures come from their records.

Met on the current design: the bench, coverage and mutants, the stream-error
sweep (`make error-sof`, 12 runs with the cases `error_avg` and
`error_track`), the early sign-off and the floorplan, band, reset crossing,
four-state and scan checks of CI (CI passed at e5eb4ab on a clean clone with
an empty HOME), and on R51's final database every sign-off group but clocks,
and among the own checks the floorplan, the band bars after the tree (north
52.5%, middle 67.1%, south 40.8%), both crossing checks, four-state, the
scan shift through the final netlist, pix_clk's skew and insertion (0.513 /
3.349 ns at ss), hclk's insertion (2.633 ns), the clock-net transition (no
pin over 0.5 ns, worst 0.437 ns), the hold-buffer share, `make gds-drc` and
`make gds-antenna`. Not met: hclk's skew (above).

Not met outside sign-off: `make model` exits 1. Its full-size run
(`model/demo.py`) uses A = 10 by default, and its 90 Hz, 100 Hz and "none,
then 100 Hz" sequences do not lock at that gain, which is the plan's reason
for the reset value of 12. The model's own checks (`model/test_model.py`)
pass. One mutant survives the mutants group, which passes: `u_gain.finish`
stuck at 1 as the load condition of `u_gain.node_data`; by reading of
`rtl/flc_gain.sv` its value differs only if a node stays pending past the
next zone's division start, which the bench never shows; no test kills it,
and no proof was run.

## Targets and results

Rev A is the routed design at the specification's rev A margins; rev B is
the timing ECO on rev A's routed database at the qualification margins (hold
uncertainty 60 ps, data slew 1.0 ns, hold buffers under 8%). Figures name the
run (records in `runs/`) and the commit that made them: the rev A column is
R51's, of the current RTL, where R51 read it, and otherwise of the RTL
before bc401ef (R48, R49); the rev B column is R48's.

| target | limit (rev A / rev B) | rev A measured | rev B measured |
|---|---|---|---|
| pixel rate | at least 150 Mpixel/s | 150.0 Mpixel/s (sign-off bench, R48 third pass, 0e5c50d) | same RTL |
| latency | 2 lines + 16 cycles | 2 lines + 9 cycles, checked exactly in `test=bypass` and `test=errors` (bench, CI at d7e4a44) | same RTL |
| bench against the model | bit for bit | 16 of 16 items pass, and all 24 gate-level runs of the final netlist pass (sign-off, R48 third pass, 0e5c50d); `make error-sof` passes its eight runs (CI at f80bdae) | same RTL |
| coverage (lines, branches) | 90% | 99.9%, 99.0% (1129 of 1130 lines, 569 of 575 branches, `make function` at 69b2955); the coverage group passes in R48 (0e5c50d) | same RTL |
| mutants caught | 26 of 30, 14 of 20 control | 30 of 30 and 19 of 20 control (`make function` at 69b2955); the mutants group passes in R48 (0e5c50d), one control survivor (`u_gain.finish` stuck at 1 in `node_data`'s load) | same RTL |
| cells (HARMONICS = 1) | nearest 37,000 | current RTL: 36,847 standard cells and 8 macros synthesized (3,317 flops; R50, f25f347); before bc401ef 36,336 standard cells and 8 macros (3,283 flops); 280,946 um2 of cells in the final database (R48 third pass, 0e5c50d) | 191 cells added, 224 resized, none removed, 122 moved by sign-off's figures; the own check counts 226 added and 122 moved (0.30% of rev A's), no flop added (rev B on R48, 0e5c50d) |
| die and starting utilization | 1.6:1 at 48%, frozen | 1916.92 x 1198.075 um; 39.76% with the node-store netlist (R28, e87ce72) | frozen |
| band density, north / middle / south | middle at most 65% placed, 68% after the tree | 35.4 / 62.5 / 27.2% placed; 52.5 / 67.1 / 40.8% after the tree and repair (own checks on R51, f797592) | frozen |
| global route overflow | 0 | 0 after the tree and 0 at the route after repair (R47, f80bdae, without `ROUTE_ALLOW_OVERFLOW`) | guides from a copy without signal wires, no guide inside a macro; no repeater half way to far loads in a macro row's gap (d367f1f), and no short (rev B on R48, 0e5c50d) |
| setup after routing, func, ss | WNS and TNS 0 | +0.258 ns (sign-off, R51, f797592, current RTL); the ECO passes read -0.145 / +0.222 / +0.251 ns. Of the RTL before bc401ef: +0.437 ns (sign-off, R49, ef100c3) | -0.217 ns, 36 endpoints, missed (sign-off, rev B on R48, 0e5c50d); the passes read -0.052 ns after the second and -0.217 ns after the third |
| hold after routing at ff | 0 (40 / 60 ps uncertainty) | +0.086 ns (sign-off, R51, f797592); +0.085 ns (R48, 0e5c50d) | +0.058 ns at 60 ps uncertainty (sign-off, rev B on R48, 0e5c50d) |
| detailed route | no violations | no routing violation by sign-off; the router's own checker lists 42 markers on the final database (R51, f797592) | no routing violation (sign-off, rev B on R48, 0e5c50d) |
| max transition and load, data | 1.5 / 1.0 ns | no pin over either limit at any corner (sign-off, R51, f797592) | 27 pins over 1.0 ns at ss, worst 1.125 ns, missed; none at tt, no pin over capacitance (sign-off, rev B on R48, 0e5c50d) |
| max transition, clock nets | 0.5 ns | no pin over: 4,315 clock-net pins, worst 0.437 ns (own check, R51, f797592); sign-off's electrical group holds these pins to the 1.5 ns data limit (a `tool:` row) | no pin over, worst 0.390 ns (own check, rev B on R48, 0e5c50d) |
| clock pins at tt | 150 ps | 0 of 3,317 over, worst 145.32 ps (sign-off, R51, f797592) | 0 of 3,283 over, worst 131.46 ps (sign-off, rev B on R48, 0e5c50d) |
| clock skew / insertion per domain | 0.7 / 3.5 ns | pix_clk 0.513 / 3.349 ns; hclk 0.896 / 2.633 ns at ss, hclk's skew missed (own check, R51, f797592; 0.232 ns after its first ECO pass, record R51) | pix_clk 0.516 / 3.307 ns; hclk 0.539 / 2.095 ns at ss (own check, rev B on R48, 0e5c50d) |
| port registers from the mean arrival | 0.5 / 0.6 ns | pix_clk 0.188 ns at ss, no port register over; hclk 0.756 ns at ss, 14 of 103 port registers over, missed (sign-off, R51, f797592) | hclk 0.379 ns at ss, no port register over (sign-off, rev B on R48, 0e5c50d) |
| hold buffers | under 6% / 8% | 0.13% of cell area, 37 buffers (own check, R51, f797592) | 0.15% of cell area, 40 buffers, none added (own check, rev B on R48, 0e5c50d) |
| static IR drop | 2% per rail | 0.16% (sign-off, R51, f797592) | 0.16% vccd1, 0.07% vssd1 (sign-off, rev B on R48, 0e5c50d) |
| DRC, LVS, antennas | clean | no DRC marker, LVS 165 of 165 items, no antenna net by `check_antennas` (sign-off, R51, f797592); the kit's deck on the eight macro windows reads no marker (`make gds-drc`), and `make gds-antenna` lists no net at or over 98% of a partial ratio, 88,435 input pins (46 nets before R51's antenna stage, worst 261.7%). R49's final GDS, of the RTL before bc401ef, fails `make gds-antenna` at that margin: 3 nets from 98.6 to 99.8% | no DRC marker, LVS 162 of 162 items, no antenna net (sign-off, rev B on R48, 0e5c50d); `gds-drc` and `gds-antenna` not run on rev B |
| scan chains | 8, flush through every chain | 8 chains of 451, 451, 450, 450, 450, 450 and 450 flops on `pix_clk` and 165 on `hclk` pass on the final netlist (R51, f797592) | no flop added, so R48's chains (rev B on R48, 0e5c50d) |
| power at tt, workload | estimate | 73.94 mW (sign-off, R51, f797592) | 73.32 mW (sign-off, rev B on R48, 0e5c50d) |

Rev A of the current RTL (R51) meets every target above but hclk's skew
(0.896 ns) and its port-register skew (0.756 ns), whose mend (7ab2a88) is
not laid out. Rev A of the RTL before bc401ef (R48's third pass and R49)
met every target but the antenna check at its 98% margin, which R49's final
GDS fails with 3 nets. Rev
B on R48 meets all but setup at ss and the data transition at ss, both on
one path through six split buffers in series (record R48).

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
check-crossings`). Two more followed a stream error inside a frame and a
`sof` soon after it, each with a failing test (`make error-sof`): a clear
walk asked for at that `sof` begins only once the NCO holds no pair of the
old frame, so the old frame's last nodes are written before it, and nothing
is taken into the NCO's held pair in a frame start's cycle, so the new
frame's pair `n` writes set `n mod 3` with its own row phase. Two more
followed the same kind of error while the frame's last pair is still in the
demodulator, each with a failing test (cases `error_avg` and `error_track`):
each zone's level and phasor steps use `A` and `W` of the frame that summed
it, not the new frame's, and a zone 31 of the old pair that leaves the
demodulator in the frame start's cycle is not counted as a pair of the new
frame. Synthesis gives 36,855 cells by its own count (36,847 standard cells
and 8 macros, 3,317 flops; R50 at f25f347).

## Using it

Tools come with the machine: `signoff` (the project's sign-off command, required),
Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD, KLayout, Python 3
with NumPy, and the sky130A kit under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the function checks (lock, design, bench, coverage, mutants), the stream-error sweep (`make error-sof`), the flow through placement, the early sign-off run on the placed database, the floorplan and scan check, the band and reset crossing checks, the four-state run and the scan shift simulation through all eight chains, each with its bad-input cases |
| `make bench` | the bench on RTL through signoff |
| `make error-sof` | the six stream-error cases (a `sof` soon after an error inside a frame, with and without a clear walk; the four `error_sof_*` with every delay `d` from 1 to 72, and `error_avg` and `error_track`, an error after row 3 while the frame's last pair is in the demodulator) at HARMONICS 1 and 3, assertions on, each output pair and status read against the model (`scripts/error_sof_bench.sh`; `RTL_DIR` points it at other RTL, `CASES` names a subset) |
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
| `make gds-drc` | the kit's `sky130A_mr.drc` on windows 10 um around each macro of `final.gds`, with the macros' own layout and pin and fill shapes as metal, and a copy with an injected via3 that must fail (`GDS_DRC_GDS` picks another GDS) |
| `make gds-antenna`, `make antenna-case` | each metal's partial side-area ratio on the streamed layout against the technology LEF's tables, a driver or diode counting only from the metal that joins it (`scripts/gds_antenna.py`); the case (in CI) must list its bare inverter and pass the one with a diode |
| `make antenna`, `ANTENNA_ROUNDS=N` | the stage between the third ECO pass and finishing: nets over a ratio by `scripts/gds_antenna.py` get diodes, or a buffer beside each input, and are routed again, for up to N rounds (default 2) |
| `make drc-bins`, `make crossing-slack`, `make sram-pin-slew` | reports, not checks: the router's markers by type, layer and 100 um square, the worst setup slack of the paths across a macro row (`CROSSING_STAGE=cts` at global route, `final` on extracted parasitics), and the transition at the SRAM address and mask pins on the final database at ss (DR-03) |
| `ROUTE_ALLOW_OVERFLOW=1` | lets the route stage go on to detailed routing with global-route overflow or a setup miss, keeping every repair (its last repair round keeps the overflow too); each run's record says whether it was set |
| `ROUTE_ITERATIONS=N`, `ECO_ROUTE_ITERATIONS=N`, `REVB_ROUTE_ITERATIONS=N` | bound the detailed-route rounds of routing (default 24), of each ECO pass (16) and of rev B's ECO (16) |
| `ECO_REPAIR_ROUNDS=N`, `ECO_MOVE_LIMIT=UM` | each ECO pass repairs and legalizes in up to N rounds (default 3), ending early when legalization moved no free cell farther than UM (default 20); moved cells' nets are estimated again before the next round |
| `ECO_TOUCHUP_ROUNDS=N`, `ECO_TOUCHUP_ITERATIONS=N` | after the ECO route, up to N passes (default 2) of pin edge patches each followed by a short detailed route of N rounds (default 8); the last pass only patches |
| `ECO_ANTENNA_ROUNDS=N` | after each ECO route (rev A's passes and rev B), up to N rounds (default 2) of `check_antennas`, a `diode_2` beside each standard-cell input over a ratio, and a short route of those nets; the nets whose global-route guides lie inside a macro are counted ahead of each ECO route (`scripts/guide_crossings.tcl` counts them on any database) |

`build/` may be a link to a cache folder; it is never committed. The routing
and ECO variables enter their stage's stamp, so changing one runs that stage
again. `make ci` took 25 min 35 s at 7216a3e on a clean clone with an
empty HOME with `NUM_THREADS=12` (32 min 9 s at 63b1c2b with four threads
beside rev B's ECO).

## Sign-off

The `signoff` command is the sign-off, and only SIGNOFF PASS signs the design
off. Until then every miss stands in `signoff/pending` with its figure, and
the project's own scripts cover what `signoff` does not measure (utilization,
bands, skew and insertion, hold-buffer share, pin order, scan chains and the
four-state run). Three items stand open against the command itself; the first (a
`tool:` row in `signoff/pending`): its electrical group held the clock-net
pins to the 1.5 ns data limit and not to the SDC's 0.5 ns clock-path limit,
so `make check-clocks` measures the clock nets' transition in its place.
Two more `tool:` rows stand for faults that sign-off did not see on R48: its
drc group takes the kit's SRAMs as black boxes (`make gds-drc` stands in) and
its antenna group's `check_antennas` counts a driver or diode that only a
higher metal joins and sees a macro only through its LEF (`make gds-antenna`
stands in). `signoff/flc.limits.toml` and `signoff/flc_revb.limits.toml`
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
