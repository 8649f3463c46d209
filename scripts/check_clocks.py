#!/usr/bin/env python3
"""Hold a flc database with its clock tree to the tree, clock-net transition and hold-buffer budgets."""

import argparse
import math
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_init", "-no_splash", "-exit",
                           os.path.abspath(__file__)] + sys.argv[1:])

import openroad

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# TARGETS
SKEW_NS = 0.7
INSERTION_NS = 3.5
# The specification's max transition on clock nets, in both revisions. The
# SDC sets it with set_max_transition -clock_path, but with the clocks
# propagated the timer did not apply it: on R35's routed database
# report_check_types judged the input of the hclk leaf clkbuf_4_8__f_hclk,
# at 1.10 ns at ss, against the data limit of 1.5 ns. So it is measured here.
CLOCK_SLEW_NS = 0.5
HOLD_SHARE = 0.06
CLOCKS = ("pix_clk", "hclk")
CORNERS = ("ss", "ff")
LISTED = 5
SLEW_LISTED = 12
HOLD_NAME = re.compile(r"^hold\d+$")

# BAD INPUTS
SLOW_CELL = "sky130_fd_sc_hd__clkbuf_1"
DELAY_CELL = "sky130_fd_sc_hd__clkdlybuf4s50_1"
DELAY_STAGES = 6
HOLD_CELL = "sky130_fd_sc_hd__dlygate4sd3_1"
HOLD_SHARE_BROKEN = 0.065

MEASURED = ("Insertion is the latest late arrival and skew is that less the earliest early "
            "arrival of the clock's rising edge at the flop and SRAM clock pins, propagated and "
            "without the SDC's derates, taking the worse of a rising and a falling pin transition, "
            "as report_clock_latency does.")

# Register clock pins and the clocked SRAM pins. A clock gate's CLK pin is a
# node of the tree, so gates are left out and the flops behind them count.
SINK_PROCS = r"""
proc check_clock_sinks {} {
  set sinks [list]
  foreach pin [all_registers -clock_pins] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {__s?dlclkp_} $cell]} { continue }
    lappend sinks $pin
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} { continue }
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || ![regexp {^clk\d+$} [[$iterm getMTerm] getName]]} { continue }
      set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "NULL" && [lsearch -exact $sinks $pin] < 0} {
        lappend sinks $pin
      }
    }
  }
  return $sinks
}

# Every pin on the nets of the clock trees, from each clock port through
# buffers, inverters, delay cells and clock gates (from their CLK pin), as
# one line each: name and the worst transition in ns over the corners,
# rise and fall. A pin without a transition is listed with "none".
proc check_clock_net_slews {ports} {
  # the nets as the ECO's clock repeaters find them (flow/split_loads.tcl)
  if {![llength [info procs clock_tree_nets]]} { source flow/split_loads.tcl }
  set lines [list]
  foreach net [clock_tree_nets $ports] {
    foreach iterm [$net getITerms] {
      set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} { error "no timing pin $name" }
      set slew [get_property $pin slew_max]
      lappend lines "[get_full_name $pin] [expr {[string is double -strict $slew] ? $slew : {none}}]"
    }
  }
  return [join $lines "\n"]
}

# One line per pin: name, then scene, clock, min or max, arrival in seconds
# and prop or ideal for every rising clock edge at the pin
proc check_clock_arrivals {} {
  # the path iterator sees only arrivals that a search has found
  sta::worst_slack -max
  set lines [list]
  foreach pin [check_clock_sinks] {
    set line [list [get_full_name $pin]]
    foreach vertex [$pin vertices] {
      foreach transition {rise fall} {
        foreach min_max {min max} {
          set iterator [$vertex path_iterator $transition $min_max]
          while {[$iterator has_next]} {
            set path [$iterator next]
            if {[regexp {^\d+ (\S+) [\^v](min|max) (\S+) \^ \(clock (\w+)\)} [$path tag] -> scene kind clock propagation]} {
              lappend line $scene $clock $kind [$path arrival] $propagation
            }
          }
          $iterator finish
        }
      }
    }
    lappend lines [join $line " "]
  }
  return [join $lines "\n"]
}
"""


def plain(name):
    return name.replace("\\", "")


def is_logic(master):
    """Standard cells, without macros and the physical-only fill, decap and taps."""
    return not (master.isBlock() or master.isFiller() or master.getType() == "CORE_WELLTAP"
                or re.search(r"__(fill|decap|tap)", master.getName()))


class Session:
    """Tcl in the OpenROAD interpreter, each command under catch so that its error
    comes back as an exception."""

    def __init__(self):
        # Keep the tech object, because the design holds only a bare pointer to
        # it and evalTclString crashes once Python has freed it.
        self.tech = openroad.Tech()
        self.design = openroad.Design(self.tech)

    def run(self, script):
        status = self.design.evalTclString(f"set ::check_status [catch {{{script}}} ::check_result]")
        result = self.design.evalTclString("set ::check_result")
        if status != "0":
            raise RuntimeError(result.strip().splitlines()[-1] if result.strip() else "Tcl error")
        return result


class Checker:
    def __init__(self, odb_path, spefs, threads):
        self.odb_path = os.path.abspath(odb_path)
        self.spefs = spefs
        self.threads = threads
        self.failures = []
        self.sinks = {}
        self.figures = {}
        self.unclocked = []

    def fail(self, check, message):
        self.failures.append((check, message))

    # TIMING SESSION
    def load(self):
        os.environ["BUILD_DIR"] = os.path.dirname(self.odb_path)
        os.environ["NUM_THREADS"] = str(self.threads)
        os.chdir(ROOT)
        self.session = Session()
        self.session.run("source flow/setup.tcl")
        self.session.run(f"read_stage {{{self.odb_path}}}")
        self.block = openroad.get_db_block()

        # The SDC goes ahead of the parasitics, because a port load set after
        # read_spef is timed wrongly until the SPEF is read again.
        self.session.run("set ::clock_tree_built 1; source flow/flc_func.sdc")
        if self.spefs:
            for corner in CORNERS:
                self.session.run(f"read_spef -corner {corner} {{{self.spefs[corner]}}}")
        else:
            self.session.run("estimate_parasitics -placement")
        self.session.run(SINK_PROCS)

    # CLOCK TREES
    # The specification's budget counts skew and the 5% OCV derate apart, so
    # the tree is judged without the SDC's derates. The derated figures are
    # printed beside them.
    def check_trees(self):
        self.measure_trees(judge=False)
        self.reference, self.figures, self.sinks = self.figures, {}, {}
        self.session.run("unset_timing_derate")
        self.measure_trees(judge=True)

    def measure_trees(self, judge):
        text = self.session.run("check_clock_arrivals")
        # waveform and arrivals in seconds
        edges = {}
        for clock in CLOCKS:
            waveform = self.session.run(f"[get_clocks {clock}] waveform")
            edges[clock] = float(waveform.split()[0])
        ideal = set()
        for line in text.splitlines():
            fields = line.split()
            if not fields:
                continue
            name, entries = plain(fields[0]), fields[1:]
            if not entries:
                self.unclocked.append(name)
            for index in range(0, len(entries), 5):
                corner, clock, kind, arrival, propagation = entries[index:index + 5]
                if clock not in CLOCKS or corner not in CORNERS:
                    continue
                if propagation != "prop":
                    ideal.add(clock)
                latency = (float(arrival) - edges[clock]) * 1e9
                early, late = self.sinks.setdefault((clock, corner), {}).get(name, (math.inf, -math.inf))
                if kind == "min":
                    early = min(early, latency)
                else:
                    late = max(late, latency)
                self.sinks[(clock, corner)][name] = (early, late)
        for clock in sorted(ideal) if judge else ():
            self.fail("skew", f"{clock} reaches its sinks as an ideal clock")

        for clock in CLOCKS:
            for corner in CORNERS:
                sinks = self.sinks.get((clock, corner), {})
                complete = {name: pair for name, pair in sinks.items() if math.isfinite(pair[0] + pair[1])}
                if not complete:
                    for item in ("skew", "insertion") if judge else ():
                        self.fail(item, f"{clock} at {corner}: no sink with both arrivals")
                    continue
                if judge and len(complete) != len(sinks):
                    self.fail("skew", f"{clock} at {corner}: {len(sinks) - len(complete)} of "
                              f"{len(sinks)} sinks lack an early or late arrival")
                earliest = min(early for early, _ in complete.values())
                insertion = max(late for _, late in complete.values())
                # both ends in late analysis, for the tree's own balance
                spread = insertion - min(late for _, late in complete.values())
                skew = insertion - earliest
                self.figures[(clock, corner)] = (len(complete), earliest, insertion, skew, spread)
                if not judge:
                    continue
                if skew > SKEW_NS:
                    self.fail("skew", f"{clock} at {corner}: skew {skew:.3f} ns, limit {SKEW_NS} ns")
                if insertion > INSERTION_NS:
                    self.fail("insertion", f"{clock} at {corner}: insertion {insertion:.3f} ns, "
                              f"limit {INSERTION_NS} ns")

    def latest(self, clock, corner, count=LISTED):
        sinks = self.sinks.get((clock, corner), {})
        return sorted(((late, name) for name, (_, late) in sinks.items() if math.isfinite(late)),
                      reverse=True)[:count]

    def earliest(self, clock, corner, count=LISTED):
        sinks = self.sinks.get((clock, corner), {})
        return sorted((early, name) for name, (early, _) in sinks.items() if math.isfinite(early))[:count]

    # CLOCK-NET TRANSITION
    def check_slew(self):
        text = self.session.run(f"check_clock_net_slews {{{' '.join(CLOCKS)}}}")
        pins = []
        for line in text.splitlines():
            fields = line.split()
            if len(fields) != 2:
                raise RuntimeError(f"unparsed clock pin line: {line!r}")
            if fields[1] == "none":
                self.fail("slew", f"{plain(fields[0])} has no transition")
                continue
            pins.append((float(fields[1]), plain(fields[0])))
        if not pins:
            self.fail("slew", "no pin found on the clock nets")
            return
        pins.sort(reverse=True)
        over = [pin for pin in pins if pin[0] > CLOCK_SLEW_NS]
        self.slews = (len(pins), over, pins[:SLEW_LISTED])
        if over:
            self.fail("slew", f"{len(over)} of {len(pins)} clock-net pins over {CLOCK_SLEW_NS} ns, "
                      f"worst {over[0][0]:.3f} ns at {over[0][1]}")

    # HOLD BUFFERS
    def check_hold(self):
        cell_area = hold_area = 0
        count = 0
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if not is_logic(master):
                continue
            area = master.getWidth() * master.getHeight()
            cell_area += area
            if HOLD_NAME.match(inst.getName()):
                count += 1
                hold_area += area
        if not cell_area:
            self.fail("hold", "no standard cells in the database")
            return
        dbu = self.block.getDbUnitsPerMicron()
        share = hold_area / cell_area
        self.hold = (count, hold_area / dbu ** 2, cell_area / dbu ** 2, share)
        if share >= HOLD_SHARE:
            self.fail("hold", f"{count} hold buffers take {100 * share:.2f}% of the cell area, "
                      f"limit under {100 * HOLD_SHARE:.0f}%")

    def run(self):
        try:
            self.load()
        except Exception as error:  # without a timing session no item can be judged
            for check in ("skew", "insertion", "slew", "hold"):
                self.fail(check, f"could not run: {error}")
                print(f"FAIL {check}")
            return self.failures
        for check, items in ((self.check_trees, ("skew", "insertion")), (self.check_slew, ("slew",)),
                             (self.check_hold, ("hold",))):
            before = len(self.failures)
            try:
                check()
            except Exception as error:  # a crash is a failed check
                for item in items:
                    self.fail(item, f"could not run: {error!r}")
            for item in items:
                failed = any(name == item for name, _ in self.failures[before:])
                print(f"{'FAIL' if failed else 'ok':4} {item}")
        return self.failures

    def report(self):
        print(MEASURED)
        parasitics = "SPEF " + ", ".join(f"{corner} {self.spefs[corner]}" for corner in CORNERS) \
            if self.spefs else "estimate_parasitics -placement"
        print(f"parasitics: {parasitics}")
        if self.figures:
            print(f"{'clock':8} {'corner':6} {'sinks':>6} {'min ns':>7} {'max ns':>7} "
                  f"{'skew ns':>8} {'late-only skew ns':>18}")
        for (clock, corner), (count, earliest, insertion, skew, spread) in self.figures.items():
            print(f"{clock:8} {corner:6} {count:6d} {earliest:7.3f} {insertion:7.3f} {skew:8.3f} {spread:18.3f}")
        if getattr(self, "reference", None):
            print("with the SDC's 5% derates, for reference:")
        for (clock, corner), (count, earliest, insertion, skew, spread) in getattr(self, "reference", {}).items():
            print(f"{clock:8} {corner:6} {count:6d} {earliest:7.3f} {insertion:7.3f} {skew:8.3f} {spread:18.3f}")
        for (clock, corner) in self.figures:
            print(f"{clock} {corner} latest sinks (late arrival):")
            for latency, name in self.latest(clock, corner):
                print(f"  {latency:7.3f}  {name}")
            print(f"{clock} {corner} earliest sinks (early arrival):")
            for latency, name in self.earliest(clock, corner):
                print(f"  {latency:7.3f}  {name}")
        if self.unclocked:
            print(f"{len(self.unclocked)} clock pins carry no clock: {', '.join(self.unclocked[:5])}")
        if hasattr(self, "slews"):
            count, over, worst = self.slews
            print(f"clock-net transition: {count} pins, {len(over)} over {CLOCK_SLEW_NS} ns "
                  f"(worst over corners, rise and fall, with the SDC's derates); worst pins:")
            for slew, name in worst:
                print(f"  {slew:7.3f}  {name}")
        if hasattr(self, "hold"):
            count, hold_area, cell_area, share = self.hold
            print(f"hold buffers {count}, {hold_area:.1f} um2, {100 * share:.2f}% of "
                  f"{cell_area:.0f} um2 standard-cell area")


# NETLIST TRACING
def clock_source(net):
    """The port that clocks a net through buffers, inverters and clock gates."""
    for _ in range(64):
        if net is None:
            return None
        for bterm in net.getBTerms():
            if bterm.getIoType() == "INPUT":
                return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if re.search(r"__(buf|clkbuf|clkdlybuf|dlygate|dlymetal|inv|clkinv)", name):
            net = inst.findITerm("A").getNet()
        elif re.search(r"__s?dlclkp_", name):
            net = inst.findITerm("CLK").getNet()
        else:
            return None
    return None


# PERTURBATIONS
# Each breaks one target in a scratch copy, so that CI can show the check fails.
def perturb(block, kind):
    db = block.getDataBase()
    if kind == "skew":
        # a pix_clk flop gets a chain of delay cells ahead of its clock pin
        master = db.findMaster(DELAY_CELL)
        flop = next(inst for inst in block.getInsts()
                    if re.search(r"__s?e?df", inst.getMaster().getName())
                    and clock_source(inst.findITerm("CLK").getNet()) == "pix_clk")
        clock_pin = flop.findITerm("CLK")
        net = clock_pin.getNet()
        clock_pin.disconnect()
        x, y = flop.getLocation()
        for stage in range(DELAY_STAGES):
            cell = odb.dbInst.create(block, master, f"perturb_skew_delay{stage}")
            cell.setLocation(x, y)
            cell.setPlacementStatus("PLACED")
            cell.findITerm("A").connect(net)
            net = odb.dbNet.create(block, f"perturb_skew_net{stage}")
            net.setSigType("CLOCK")
            cell.findITerm("X").connect(net)
        clock_pin.connect(net)
        return plain(flop.getName()) + "/CLK"
    if kind == "slew":
        # the pix_clk port buffer, which drives the top of the tree, becomes
        # the smallest clock buffer
        port = block.findBTerm("pix_clk")
        driver = next(iterm.getInst() for iterm in port.getNet().getITerms() if iterm.isInputSignal())
        master = db.findMaster(SLOW_CELL)
        driver.swapMaster(master)
        return f"{plain(driver.getName())} as {SLOW_CELL}"
    if kind == "hold":
        # unconnected cells named as hold repair names its buffers
        master = db.findMaster(HOLD_CELL)
        cell_area = hold_area = 0
        numbers = [0]
        for inst in block.getInsts():
            other = inst.getMaster()
            if not is_logic(other):
                continue
            area = other.getWidth() * other.getHeight()
            cell_area += area
            if HOLD_NAME.match(inst.getName()):
                hold_area += area
                numbers.append(int(inst.getName()[4:]))
        area = master.getWidth() * master.getHeight()
        count = math.ceil((HOLD_SHARE_BROKEN * cell_area - hold_area) / ((1 - HOLD_SHARE_BROKEN) * area))
        for number in range(max(numbers) + 1, max(numbers) + 1 + count):
            odb.dbInst.create(block, master, f"hold{number}")
        return f"{count} cells"
    raise SystemExit(f"check_clocks: unknown perturbation {kind}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="database after clock tree synthesis (cts.odb or final.odb)")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE",
                        help="parasitics for one corner, given for ss and ff or for neither")
    parser.add_argument("--perturb", choices=("skew", "slew", "hold"),
                        help="break one target in a copy of the database and check that")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "check_clocks"),
                        help="folder for the perturbed copy and its SRAM views")
    parser.add_argument("--threads", type=int, default=int(os.environ.get("NUM_THREADS", "4")))
    args = parser.parse_args()

    spefs = {}
    for entry in args.spef:
        corner, _, path = entry.partition("=")
        if corner not in CORNERS or not path:
            parser.error(f"--spef {entry}: expected ss=FILE or ff=FILE")
        spefs[corner] = os.path.abspath(path)
    if spefs and sorted(spefs) != sorted(CORNERS):
        parser.error("--spef needs one file for each of ss and ff")
    missing = [path for path in [args.odb] + list(spefs.values()) if not os.path.exists(path)]
    if missing:
        print(f"check_clocks: FAIL cannot read {', '.join(missing)}")
        sys.exit(1)

    source = args.odb
    broken = None
    if args.perturb:
        os.makedirs(args.work, exist_ok=True)
        source = os.path.join(args.work, f"perturbed_{args.perturb}.odb")
        db = odb.dbDatabase.create()
        if odb.read_db(db, args.odb) is None:
            print(f"check_clocks: FAIL cannot read {args.odb}")
            sys.exit(1)
        broken = perturb(db.getChip().getBlock(), args.perturb)
        odb.write_db(db, source)
        odb.dbDatabase.destroy(db)
        # the copy has new nets, which the SPEF does not describe
        spefs = {}
        print(f"check_clocks: checking {source}, with the {args.perturb} target broken ({broken})")

    checker = Checker(source, spefs, args.threads)
    failures = checker.run()
    checker.report()
    for check, message in failures:
        print(f"check_clocks: FAIL {check}: {message}")

    # A broken copy that passes its own check means the check has gone blind,
    # which exits 2 rather than the 1 that CI expects of such a copy. A check
    # that could not run has seen nothing. The delayed flop must also be the
    # latest sink, because the tree can miss the skew limit without it.
    noticed = any(check == args.perturb and not message.startswith("could not run")
                  for check, message in failures)
    if args.perturb == "skew" and noticed:
        noticed = any(checker.latest(clock, corner, 1)[0][1] == broken
                      for clock, corner in checker.figures if checker.latest(clock, corner, 1))
    if args.perturb and not noticed:
        print(f"check_clocks: ERROR the broken {args.perturb} target went unnoticed or unmeasured")
        sys.exit(2)
    if failures:
        sys.exit(1)
    print("check_clocks: PASS")


if __name__ == "__main__":
    main()
