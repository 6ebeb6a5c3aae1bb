#!/usr/bin/env python3
"""Failing setup paths of a database by path group, with where their time goes.

Times the database at SS in the functional mode as sign-off reads it (clocks
propagated, scan_en and test_mode low), from the global routes stored in it
or from a SPEF, and reports every endpoint below zero slack (one path each):

  - WNS, TNS and the count of endpoints below 0, -25, -50 and -100 ps;
  - the failing paths grouped by start and end register group (the register
    name without its bit and word indices), and by unit (the first level of
    the hierarchy): count, worst slack, TNS, the worst path's logic depth
    (cells after the launch register) and its cells by threshold
    (SLVT/LVT/RVT, launch register included), and the group's mean cell
    delay, wire delay, setup time, launch and capture clock latency, clock
    reconvergence pessimism removal, and the clock's net cost (launch minus
    capture minus pessimism removal);
  - the launch and capture clock latency over the failing register paths.

    scripts/speed_paths.py DB.odb --sdc constraints/func_1200.sdc --out DIR
    scripts/speed_paths.py --report DIR/paths.rpt --out DIR      (parse a written report again)

Every line of the report must parse, and each path's parts must add up to
its arrival and required times (within the 0.1 ps rounding of each line),
and its required minus arrival time to its slack; otherwise the script fails.
"""

import argparse
import collections
import json
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
THRESHOLDS = (0.0, -25.0, -50.0, -100.0)
# Cells that only restore a signal
BUFFER = re.compile(r"^(BUF|INV|HB\d)")
# The most endpoints that one report holds; a report that reaches it fails,
# since its counts would be short
MAX_PATHS = 60000


def fail(message):
    print(f"speed_paths: FAIL: {message}", flush=True)
    os._exit(1)


TCL = r"""
set corners slow
source $::env(SPEED_ROOT)/flow/setup.tcl
read_db $::env(SPEED_DB)
set clock_tree_built 1
load_timing
set_case_analysis 0 [get_ports {scan_en test_mode}]
if {$::env(SPEED_SPEF) ne ""} {
  read_spef $::env(SPEED_SPEF)
} else {
  estimate_parasitics -global_routing
}
report_checks -path_delay max -group_path_count $::env(SPEED_MAX) -endpoint_path_count 1 -slack_max $::env(SPEED_SLACK_MAX) \
  -format full_clock_expanded -fields {input_pins} -digits 1 > $::env(SPEED_REPORT)
set file [open $::env(SPEED_SUMMARY) w]
puts $file [format "wns %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "tns %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $file
"""

# Delay and time, or a time alone (arrival, required, slack), then the text
LINE = re.compile(r"^\s*(-?\d+\.\d)(?:\s+(-?\d+\.\d))?\s+([v^]\s+)?([^\d\s-].*?)\s*$")
PIN = re.compile(r"^(\S+)/(\S+) \((\S+)\)$")
PORT = re.compile(r"^(\S+) \((in|out)\)$")
# Lines of a path other than its table rows
OTHER = re.compile(r"^(Endpoint: |Path Group: |Path Type: |Corner: |\s+\((rising|falling) (edge|clock gating)|\s+\(internal path|"
                   r"\s*Delay\s+Time\s+Description|-+$|\[WARNING )")


class Path:
    def __init__(self):
        self.start = self.end = self.group = None
        self.slack = None
        self.launch = 0.0          # clock latency at the launch register's clock pin (or input delay)
        self.capture = 0.0         # clock latency at the capture register's clock pin
        self.cell = 0.0
        self.wire = 0.0
        self.setup = 0.0
        self.crpr = 0.0
        self.uncertainty = 0.0
        self.external = 0.0        # input delay of a port path
        self.external_out = 0.0    # output delay of a port path
        self.depth = 0
        self.buffers = 0
        self.vt = collections.Counter()   # cells of the data path by threshold
        self.period = None
        self.arrival = None
        self.required = None


def register_group(name):
    """u_datapath.right[2][17]_reg -> u_datapath.right; a port -> its name without index."""
    name = name.replace("\\", "")
    name = re.sub(r"_reg$", "", name)
    name = re.sub(r"\[[^\]]*\]", "", name)
    return name


def unit_of(name):
    name = name.replace("\\", "")
    return name.split(".")[0] if "." in name else "(top)"


def parse_report(text):
    paths = []
    blocks = re.split(r"\n(?=Startpoint: )", text)
    for block in blocks:
        if not block.startswith("Startpoint: "):
            if block.strip() and "Startpoint" not in block and not block.strip().startswith(("[WARNING", "No paths")):
                fail(f"unparsed text before the first path: {block.strip()[:120]}")
            continue
        paths.append(parse_path(block))
    return paths


def parse_path(block):
    path = Path()
    lines = block.splitlines()
    header = re.match(r"Startpoint: (\S+)", lines[0])
    path.start = header.group(1)
    for line in lines:
        if line.startswith("Endpoint: "):
            path.end = line.split()[1]
        elif line.startswith("Path Group: "):
            path.group = line.split(": ", 1)[1].strip()
    if path.end is None or path.group is None:
        fail(f"path from {path.start}: no endpoint or group")
    table = []
    for line in lines[1:]:
        if LINE.match(line):
            table.append(line)
        elif not (not line.strip() or OTHER.match(line)):
            fail(f"path {path.start} -> {path.end}: unparsed line: {line.strip()}")
    # Sections: launch clock up to the start, data to 'data arrival time',
    # capture clock to 'data required time', then the slack
    section = "launch"
    edge = None
    last_inst = None
    start_pin_seen = False
    for line in table:
        match = LINE.match(line)
        if match.group(2) is None:
            incr, time = 0.0, float(match.group(1))
        else:
            incr, time = float(match.group(1)), float(match.group(2))
        text = match.group(4)
        if text.startswith("slack"):
            path.slack = time
            continue
        if text == "data arrival time":
            if path.arrival is not None:
                continue
            path.arrival = time
            section = "capture"
            edge = None
            continue
        if text == "data required time":
            if path.required is None:
                path.required = time
            section = "done"
            continue
        if section == "done":
            continue
        if text.startswith("clock ") and text.endswith("edge)"):
            edge = time
            if section == "capture":
                path.period = time
            continue
        if text in ("clock source latency", "clock network delay (propagated)", "clock network delay (ideal)"):
            if section == "launch":
                path.launch += incr
            else:
                path.capture += incr
            continue
        if text == "clock reconvergence pessimism":
            path.crpr += incr
            continue
        if text == "clock uncertainty":
            path.uncertainty += incr
            continue
        if text == "library setup time":
            path.setup += incr
            continue
        if text == "input external delay":
            # A port path's launch clock ends at the reference pin of the
            # port budget (the mean clock arrival); the budget follows
            path.external += incr
            section = "data"
            start_pin_seen = True
            last_inst = None
            continue
        if text == "output external delay":
            path.external_out += incr
            continue
        if text == "max_delay":
            path.period = time
            continue
        pin = PIN.match(text)
        port = PORT.match(text)
        if not pin and not port:
            fail(f"path {path.start} -> {path.end}: unparsed line: {line.strip()}")
        inst = pin.group(1) if pin else None
        if section == "launch":
            path.launch += incr
            if inst is not None and inst == path.start.replace("\\", "") or (
                    inst is not None and inst == path.start):
                section = "data"
                start_pin_seen = True
                last_inst = inst
            continue
        if section == "capture":
            path.capture += incr
            continue
        # data section
        if inst is not None and inst == last_inst:
            path.cell += incr
            path.depth += 1
            if BUFFER.match(pin.group(3)):
                path.buffers += 1
            vt = re.search(r"_ASAP7_75t_(SL|L|R)$", pin.group(3))
            path.vt[vt.group(1) if vt else "macro"] += 1
        else:
            path.wire += incr
        last_inst = inst
    if path.slack is None or path.arrival is None or path.required is None:
        fail(f"path {path.start} -> {path.end}: no slack, arrival or required time")
    if not start_pin_seen:
        fail(f"path {path.start} -> {path.end}: the start's clock pin was not found")
    # Parts add up, within the rounding of each line to 0.1 ps:
    # arrival = launch + input delay + cell + wire, and required = edge +
    # capture + pessimism removal + uncertainty + setup - output delay
    lines = path.depth * 2 + 40
    arrival = path.launch + path.external + path.cell + path.wire
    if abs(arrival - path.arrival) > 0.05 * lines:
        fail(f"path {path.start} -> {path.end}: parts add to {arrival:.1f}, arrival {path.arrival:.1f}")
    if path.period is not None:
        required = path.period + path.capture + path.crpr + path.uncertainty + path.setup + path.external_out
        if abs(required - path.required) > 0.05 * lines:
            fail(f"path {path.start} -> {path.end}: parts add to {required:.1f}, required {path.required:.1f}")
    if abs(path.required - path.arrival - path.slack) > 0.15:
        fail(f"path {path.start} -> {path.end}: required - arrival is not the slack {path.slack:.1f}")
    return path


def summary(paths, key):
    groups = collections.OrderedDict()
    for path in sorted(paths, key=lambda p: p.slack):
        groups.setdefault(key(path), []).append(path)
    rows = []
    for name, members in groups.items():
        mean = lambda attr: statistics.fmean(getattr(p, attr) for p in members)
        depths = [p.depth - (1 if p.launch_register else 0) for p in members]
        rows.append({
            "group": name,
            "endpoints": len(members),
            "worst_ps": members[0].slack,
            "tns_ps": round(sum(p.slack for p in members), 1),
            "depth_worst": depths[0],
            "depth_max": max(depths),
            "buffers_worst": members[0].buffers,
            "vt_worst": "/".join(str(members[0].vt[v]) for v in ("SL", "L", "R")),
            "cell_ps": round(mean("cell"), 1),
            "wire_ps": round(mean("wire"), 1),
            "setup_ps": round(mean("setup"), 1),
            "launch_ps": round(mean("launch"), 1),
            "capture_ps": round(mean("capture"), 1),
            "crpr_ps": round(mean("crpr"), 1),
            "uncertainty_ps": round(mean("uncertainty"), 1),
            "clock_cost_ps": round(statistics.fmean(p.launch - p.capture - p.crpr for p in members), 1),
        })
    return rows


def print_table(title, rows, limit):
    print(f"\n{title}")
    header = ("endpoints", "worst_ps", "tns_ps", "depth_worst", "vt_worst", "cell_ps", "wire_ps", "setup_ps",
              "launch_ps", "capture_ps", "crpr_ps", "clock_cost_ps", "group")
    print(" ".join(f"{h:>10}" if h != "group" else h for h in header))
    for row in rows[:limit]:
        print(" ".join(f"{row[h]:>10}" if h != "group" else str(row[h]) for h in header))
    if len(rows) > limit:
        print(f"... {len(rows) - limit} more groups")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("database", nargs="?")
    parser.add_argument("--sdc", help="functional constraints (default: SDC_FILE, else constraints/func.sdc)")
    parser.add_argument("--spef", default="", help="parasitics of a routed database (default: its global routes)")
    parser.add_argument("--report", help="parse this report instead of timing a database")
    parser.add_argument("--out", required=True)
    parser.add_argument("--limit", type=int, default=25, help="groups printed")
    parser.add_argument("--slack-max", type=float, default=0.0,
                        help="report endpoints up to this slack in ps (default 0: the failing ones); "
                             "the groups then hold every endpoint up to it")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    report = args.report or os.path.join(args.out, "paths.rpt")
    summary_file = os.path.join(os.path.dirname(report), "summary.txt")
    if not args.report:
        if not args.database:
            fail("give a database or --report")
        env = dict(os.environ)
        env.setdefault("PLATFORM_DIR", os.path.join(env.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
        env.setdefault("THREADS", "4")
        env["SDC_FILE"] = args.sdc or env.get("SDC_FILE") or os.path.join(ROOT, "constraints", "func.sdc")
        if "DONT_USE_CELLS" not in env:
            with open(os.path.join(ROOT, "flow", "config.mk")) as handle:
                found = re.search(r"^export DONT_USE_CELLS \?= (.*)$", handle.read(), re.M)
            if not found:
                fail("no DONT_USE_CELLS in flow/config.mk")
            env["DONT_USE_CELLS"] = found.group(1)
        env.update(SPEED_ROOT=ROOT, SPEED_DB=args.database, SPEED_SPEF=args.spef, SPEED_REPORT=report,
                   SPEED_SUMMARY=summary_file, SPEED_MAX=str(MAX_PATHS), SPEED_SLACK_MAX=str(args.slack_max))
        script = os.path.join(args.out, "speed_paths.tcl")
        with open(script, "w") as handle:
            handle.write(TCL)
        log = os.path.join(args.out, "speed_paths.log")
        with open(log, "w") as handle:
            status = subprocess.call(["openroad", "-no_init", "-no_splash", "-exit", script],
                                     stdout=handle, stderr=subprocess.STDOUT, env=env)
        if status != 0:
            fail(f"openroad exited {status}, see {log}")
        print(f"timed {args.database} at SS, func, SDC {env['SDC_FILE']}, "
              f"parasitics {'SPEF ' + args.spef if args.spef else 'from the global routes'}")
    try:
        with open(report) as handle:
            text = handle.read()
        with open(summary_file) as handle:
            figures = dict(line.split() for line in handle if line.strip())
        wns, tns = float(figures["wns"]), float(figures["tns"])
    except (OSError, KeyError, ValueError) as error:
        fail(f"report or summary unreadable: {error}")
    paths = parse_report(text)
    if len(paths) >= MAX_PATHS:
        fail(f"{len(paths)} paths: the report reached its limit, so the counts are short")
    for path in paths:
        path.launch_register = not PORT.match(path.start + " (in)") or "." in path.start or path.start.endswith("_reg")
        path.launch_register = path.start.endswith("_reg") or "." in path.start
    clocked = [p for p in paths if p.group == "clk"]
    print(f"WNS {wns:.1f} ps, TNS {tns:.1f} ps (all path groups)")
    if paths and abs(min(p.slack for p in paths) - wns) > 0.15:
        fail(f"worst parsed slack {min(p.slack for p in paths):.1f} ps is not the WNS {wns:.1f} ps")
    counts = {f"below_{int(-t)}": sum(1 for p in paths if p.slack < t) for t in THRESHOLDS}
    print("endpoints below 0 / -25 / -50 / -100 ps: " + " / ".join(str(counts[f"below_{int(-t)}"]) for t in THRESHOLDS))
    if args.slack_max > 0:
        print(f"endpoints from 0 to {args.slack_max:g} ps: {sum(1 for p in paths if 0 <= p.slack <= args.slack_max)}")
    groups = collections.Counter(p.group for p in paths)
    print("failing endpoints by path group: " + ", ".join(f"{g} {n}" for g, n in sorted(groups.items())))
    registers = [p for p in clocked if p.launch_register]
    if registers:
        launches = [p.launch for p in registers]
        print(f"launch clock latency on the failing register paths: min {min(launches):.1f}, "
              f"mean {statistics.fmean(launches):.1f}, max {max(launches):.1f} ps; capture min "
              f"{min(p.capture for p in registers):.1f}, mean {statistics.fmean(p.capture for p in registers):.1f}, "
              f"max {max(p.capture for p in registers):.1f} ps")
    by_unit = summary(paths, lambda p: f"{unit_of(p.start)} -> {unit_of(p.end)}")
    by_register = summary(paths, lambda p: f"{register_group(p.start)} -> {register_group(p.end)}")
    print_table("by unit (start -> end), worst first", by_unit, args.limit)
    print_table("by register group (start -> end), worst first", by_register, args.limit)
    with open(os.path.join(args.out, "groups.json"), "w") as handle:
        json.dump({"wns_ps": wns, "tns_ps": tns, "counts": counts, "by_unit": by_unit,
                   "by_register": by_register}, handle, indent=1)
    print(f"\nspeed_paths: {len(paths)} failing endpoints parsed; groups in {args.out}/groups.json")


if __name__ == "__main__":
    main()
