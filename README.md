# Petrel-FLC

Petrel-FLC is the zone-adaptive flicker corrector of a surround-view camera ISP,
between defect correction and HDR merge. It takes two 12-bit Bayer pixels a cycle
at 75 MHz, holds two lines in six SRAM macros, measures the green level of each
row pair in 32 column zones, tracks the banding that a rolling shutter records
under a flickering light (90 to 1,000 Hz), and multiplies every pixel by a gain
interpolated from per-zone gain nodes. Configuration and status go through a
32-bit AHB-Lite slave on a 50 MHz fabric clock. The block is one flat level,
`flc`, in sky130hd with eight OpenRAM macros, about 40,000 cells.

![layout](doc/flc_layout.png)

The picture is the routed design of run R16 (`scripts/layout_picture.py` on
its `final.def`, commit a6deffd): macros in grey, standard cells in blue, gap
blockages hatched. Wires are not drawn.

**Status: not signed off.** Run R16 took one `make signoff` from a fresh
clone through placement, the clock tree, routing, the ECO stage on extracted
parasitics, GDS, the hand-off views, the own checks and the whole sign-off in
both modes and all three corners (it stopped once in the ECO route, which was
mended and resumed in the same clone; see its record). 18 groups pass, among
them grid, rtl, ir and power. Open: the detailed route does not converge
(7,779 router violations, 2,338 DRC, 200 LVS shorts, 181 antenna nets), setup
-2.803 ns at ss, slew and capacitance, clock slew and the own check's pix_clk
skew (0.842 ns) and insertion (3.818 ns), DR-03 (SRAM pin transition) and
rev B. Closed on the routed design: the rails (grid), the register-by-register
comparison with the RTL (rtl), IR drop, hold in both modes, shift-mode setup,
scan flush through all eight chains, the floorplan and four-state checks,
bench, coverage and mutants. Run R17 took the AHB slave out of the 8-row south
band, which cut global-route overflow after the tree from 223 to 33, but its
detailed route converged no faster (5,412 violations after 8 rounds, stopped)
and its setup at global route is worse; most of R16's router violations stand
in the middle band (74-76% full) at the west opening between the phasor RAMs.
Every open item with its figure is in `signoff/pending`.

## RTL freeze

The RTL is frozen at commit ed5cc26 (the same RTL stands at every later
commit). After freeze an RTL change needs a reason from a report, a review
finding or a failing test. The outline that joins the limits follows from
the synthesized standard-cell area of that RTL (run R10):

| figure | value |
|---|---|
| synthesized standard-cell area | 275,970 um2 (40,279 cells, HARMONICS = 1) |
| macro area | 1,601,065 um2 (eight macros) |
| core | 1868.52 x 1164.16 um (48% utilization outside the macros) |
| die | 1916.92 x 1198.08 um (aspect 1.6000) |

## Targets and results

Figures name the run (records in `runs/`) and the commit that made them.

| target | limit | measured | run, commit |
|---|---|---|---|
| pixel rate | at least 150 Mpixel/s | 150.0 Mpixel/s | bench, CI run on ed5cc26 |
| latency | 2 lines + 16 cycles | 2 lines + 9 cycles | bench, every run |
| bench against the model | bit for bit | 11 of 11 runs pass | bench, CI run on ed5cc26 |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | R04, 91b80c4; CI run on ed5cc26 |
| coverage (lines, branches) | 90% | 99.9% lines, 99.5% branches | CI run on ed5cc26 |
| cells (HARMONICS = 1) | nearest 37,000 | 40,279 at freeze; 40,487 without FSM recoding | R10, ed5cc26; R16, a6deffd |
| starting utilization | 48% | 48.06% at freeze; 48.29% without FSM recoding in the frozen outline | R12, 0ffaf0d; R15, 4900229 |
| die aspect | 1.6 | 1.6000 (1916.92 x 1198.08 um) | R10, ed5cc26 |
| band density after placement (north / middle / south) | under 75% | 48.7 / 73.9 / 46.4% (R16, a6deffd); 48.9 / 75.9 / 16.9% with the AHB slave in the middle band (R17, 5c12f89; 73.4% middle by the floorplan check) | R16, R17 |
| placed setup at ss, 13.333 ns | within 5% (-0.67 ns) | worst slack +1.16 ns (ideal clocks) | R12, 0ffaf0d |
| global route gap usage | at most 70% | 42.6% at the worst cut (R12, 0ffaf0d); 43.2% with the AHB slave in the middle band (R17, 5c12f89) | R12, R17 |
| global route overflow | 0 | 223 after the tree (R16, a6deffd); 5 regions, 33 overflow after the tree with the AHB slave out of the south band (R17, 5c12f89) | R16, R17 |
| clock skew per domain (no derates) | 0.7 ns | pix_clk 0.842 ns, hclk 0.135 ns routed at ss | R16, a6deffd, `scripts/check_clocks.py` |
| insertion delay | 3.5 ns | pix_clk 3.818 ns, hclk 2.118 ns routed at ss | R16, a6deffd, `scripts/check_clocks.py` |
| hold buffers | under 6% | 0.38% routed (131 buffers) | R16, a6deffd |
| setup after routing, func, ss | WNS and TNS 0 | -2.803 ns, 251 endpoints, -245.1 ns (ECO repair reached +0.065 ns before its re-route) | R16, a6deffd |
| hold after routing, func, ff | 0 | +0.057 ns | R16, a6deffd |
| shift mode after routing | 0 | setup +2.788 ns, hold +0.057 ns | R16, a6deffd |
| max transition | 1.5 ns data, 150 ps clock at tt | 367 data pins over at ss (worst 5.834 ns); 49 clock pins over at tt (worst 241 ps) | R16, a6deffd |
| static IR drop | 2% per rail | 0.047% vccd1, 0.155% vssd1 (2.8 mV) | R16, a6deffd |
| DRC, LVS | clean | 2,338 DRC violations; 200 LVS shorts, vccd1 in 75 pieces | R16, a6deffd |
| antennas | none | 181 nets | R16, a6deffd |
| scan chains | 8, flush through every chain | 8 chains pass on the final netlist (1,319 edges) | R16, a6deffd, `scripts/scan_shift_check.py` |
| power at tt, workload | | 74.22 mW (macros 49.89 mW) | R16, a6deffd |
| rev B (hold 60 ps, 1.0 ns data slew) | hold 0, setup 0, 1.0 ns data slew | trial on the R16 database: hold +0.047 ns at ff in both modes, equivalence and frozen pass, 1.04% of cells moved, setup -6.684 ns and 1,461 slew pins at ss after the re-route | R22, f899ab6 |

## Using it

Tools come with the machine: `signoff` (the project's sign-off command, required),
Verilator, Icarus Verilog, Yosys with read_slang, OpenROAD, KLayout, Python 3
with NumPy, and the sky130A kit under `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: the function checks (lock, design, bench, coverage, mutants), the flow through placement, the early sign-off run on the placed database, the floorplan and scan check, the four-state run and the scan shift simulation through all eight chains, each with its bad-input cases |
| `make bench` | the bench on RTL through signoff |
| `make model` | the reference model's own checks and the full-size 1080p60 run (many minutes) |
| `make cases` | regenerates the vector cases in `tests/cases` from the model |
| `make place`, `make groute` | flow stages; each writes `build/flc/<stage>.odb` and reruns only when its inputs' content changes |
| `make cts route eco finish views` | later stages: clock tree, routing, the ECO round on extracted parasitics, GDS and the ss and ff timing views in `build/flc` |
| `ROUTE_ALLOW_OVERFLOW=1` | lets routing go on to detailed routing with global-route overflow or a setup miss, keeping every repair; the passes R15 to R17 took |
| `ROUTE_ITERATIONS=N`, `ECO_ROUTE_ITERATIONS=N` | bound the detailed-route rounds of routing and of the ECO round |
| `ROUTE_DIRTY=1` | a quick pass that skips the repairs at global route and antenna repair |
| `make handoff` | GDS, LEF, netlist, SPEF and Liberty at ss, tt and ff, and the SDC of each mode, for rev A and rev B from their routed databases into `build/handoff/` (`REVISIONS`, `HANDOFF_SOURCE_<rev>` and `HANDOFF_CONFIG_<rev>` choose them); see `doc/integration.rst` |
| `make revb` | the rev B timing ECO (`eco/revb.tcl`) on a copy of `build/flc/final.odb` in `build/flc_revb/`, with its GDS, DEF, netlist and SPEF; `REVB_ROUTE_ITERATIONS=N` bounds its detailed route, and `REVB_RESUME=1` restarts that route from `eco_global.odb` |
| `make check-revb` | rev B's own checks against rev A's database (`scripts/check_eco.py`: cells moved, flops added, hold-buffer share, macros, supply grid, each with a broken copy that must fail), the free sites by band (`scripts/eco_sites.py`) and the clock tree check on rev B |
| `make signoff-revb` | `check-revb` and the whole sign-off of `signoff/flc_revb.toml` into `build/signoff/revb` |
| `make check-clocks` | skew and insertion of each clock and the hold-buffer share on the final database, with two broken copies that must fail |
| `make four-state` | a four-state Icarus run of the synthesized netlist in which no control output may be unknown after reset, and its bad-input case (Icarus 13 cannot read the NCO's table parameter, so the run uses the netlist rather than the RTL) |
| `make signoff` | every stage to GDS, the views, the own checks (floorplan, four-state, clock tree, scan shift through the final netlist) and the whole sign-off run into `build/signoff/full`; every check runs whatever the one before it found, and `SIGNOFF_FLAGS=--record` writes the figures to `runs/signoff.csv` |
| `signoff run signoff/flc.toml -D build=NAME --out build/signoff/NAME` | sign-off on another build folder |

`make ci` took 655 s on a clean clone with an empty HOME at commit ed5cc26, and 800 s at 1725b20 beside a sign-off run.
A whole `make signoff` took about two and a half hours of run time at eight threads in run R16, with 6 + 3 detailed-route rounds.
`build/` may be a link to a cache folder; it is never committed. The routing
and ECO variables above enter their stage's stamp through
`build/flc/route.settings` and `eco.settings`, so changing one runs that
stage again.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `flc` on top |
| `tb/` | the self-checking testbench and quiet SRAM simulation models |
| `model/` | the bit-exact reference model, its checks, the vector generator and the full-size run |
| `tests/cases/` | vector cases written by `model/gen_cases.py` |
| `flow/` | constraints by mode and one Tcl script per flow stage |
| `scripts/` | own checks: floorplan and scan targets, clock tree and hold buffers, scan shift simulation, four-state run; the layout picture and `band_demand.py`, an estimate of the south band's horizontal routing demand (not a check) |
| `eco/` | the rev B timing ECO: its script, its margins over each mode's SDC, and its make rules |
| `signoff/` | sign-off configuration, the locked limits, and `signoff/pending`, the one list of open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | table of runs and a record of each run that decided something |
