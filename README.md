# Petrel-FLC

Petrel-FLC is the zone-adaptive flicker corrector of a surround-view camera ISP,
between defect correction and HDR merge. It takes two 12-bit Bayer pixels a cycle
at 75 MHz, holds two lines in six SRAM macros, measures the green level of each
row pair in 32 column zones, tracks the banding that a rolling shutter records
under a flickering light (90 to 1,000 Hz), and multiplies every pixel by a gain
interpolated from per-zone gain nodes. Configuration and status go through a
32-bit AHB-Lite slave on a 50 MHz fabric clock. The block is one flat level,
`flc`, in sky130hd with eight OpenRAM macros, about 40,000 cells.

![placed layout](doc/flc_layout.png)

The picture is the placed design of run R09 (`make picture`, from `scripts/layout_picture.py`):
macros in grey, standard cells in blue, gap blockages hatched.

**Status: not signed off.** Closed: the specification, model, RTL, bench
(bit for bit, coverage, mutants), and placement at 13.333 ns on a 48% die.
Open: global-route overflow, the clock tree's skew and insertion, routing, GDS
and the whole sign-off run, and rev B. The open items with their figures are in
`signoff/pending`.

## Targets and results

Figures name the run (records in `runs/`) and the commit that made them.

| target | limit | measured | run, commit |
|---|---|---|---|
| pixel rate | at least 150 Mpixel/s | 150.0 Mpixel/s | signoff bench run, 91b80c4; CI run on 3434d8c |
| latency | 2 lines + 16 cycles | 2 lines + 9 cycles | bench, every run, 91b80c4 |
| bench against the model | bit for bit | 11 of 11 runs pass | signoff bench run, 91b80c4 |
| mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | R04, 91b80c4; same in the CI run on 3434d8c |
| coverage (lines, branches) | 90% | 99.9% lines, 99.5% branches | CI run on 3434d8c |
| cells (HARMONICS = 1) | nearest 37,000 | 40,041 | R01, 20c2757 |
| starting utilization | 48% | 47.98% | R06, 2f96e42; R09, d006d60 |
| die aspect | 1.6 | 1.6000 (1914.60 x 1196.625 um) | R06, 2f96e42; R09, d006d60 |
| placed setup at ss, 13.333 ns | within 5% (-0.67 ns) | worst slack +0.17 ns (ideal clocks) | R09, d006d60 |
| global route gap usage | at most 70% | 38.6% at the worst cut | R09, d006d60 |
| global route overflow | 0 | 4,279 (open) | R09, d006d60 |
| clock skew per domain | 0.7 ns | pix_clk 1.36 ns, hclk 0.20 ns | R07 (tree on the R06 placement), 2f96e42 |
| insertion delay | 3.5 ns | pix_clk 4.15 ns | R07, 2f96e42 |
| hold buffers | under 6% | 0.31% | R07, 2f96e42 |
| setup / hold after the tree | 0 / 0 | -0.255 ns at ss / -0.036 ns at ff | R07, 2f96e42 |
| setup, hold after routing, both modes | WNS and TNS 0 | not run yet | |
| max transition | 1.5 ns data, 0.5 ns clock | not run yet | |
| static IR drop | 2% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |
| rev B (hold 60 ps, 1.0 ns data slew) | | not started | |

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
| `make cts route finish views` | later stages: clock tree, routing, GDS and hand-off views |
| `make four-state` | a four-state Icarus run of the synthesized netlist in which no control output may be unknown after reset, and its bad-input case (Icarus 13 cannot read the NCO's table parameter, so the run uses the netlist rather than the RTL) |
| `make signoff` | every stage to GDS, the views, the whole sign-off run and the own checks |

`make ci` took 662 s on a clean clone with an empty HOME at commit 3434d8c.
`build/` may be a link to a cache folder; it is never committed.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, `flc` on top |
| `tb/` | the self-checking testbench and quiet SRAM simulation models |
| `model/` | the bit-exact reference model, its checks, the vector generator and the full-size run |
| `tests/cases/` | vector cases written by `model/gen_cases.py` |
| `flow/` | constraints by mode and one Tcl script per flow stage |
| `scripts/` | own checks: floorplan and scan targets, scan shift simulation, layout picture |
| `signoff/` | sign-off configuration, the locked limits, and `signoff/pending`, the one list of open items |
| `doc/` | specification, interface, design review |
| `runs/` | table of runs and a record of each run that decided something |
