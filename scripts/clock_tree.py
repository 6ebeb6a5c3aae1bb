#!/usr/bin/env python3
"""Insertion delay and skew of clk and ring_clk, and clock-path slew where the SDC limits it."""

import argparse
import json
import os
import re
import statistics
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CLOCKS = ("clk", "ring_clk")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
# Design targets of the clk tree (doc/specification.rst, Clock tree), in ps
SKEW_TARGET = 60.0
PORT_TARGET = 25.0
SLEW_TARGET = 45.0
CORE_INPUTS = "tuple_valid tuple_data* challenge_valid challenge_data* proof_ready"
CORE_OUTPUTS = "tuple_ready challenge_ready proof_valid proof_data*"
LIBERTY_GROUPS = (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                  ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", ""))
SRAM_MASTER = "fakeram_256x128"
GATE_PREFIX = "ICG"
SLEW_LIMIT = re.compile(r"^\s*set_max_transition\s+(\S+)\s+(.*-clock_path.*)$")


def fail(message):
    print(f"clock_tree: FAIL: {message}")
    sys.exit(1)


# Inside openroad -python

class TclError(Exception):
    pass


def tcl_call(design, command):
    """OpenROAD returns a Tcl error as text, so every command runs under catch."""
    status = design.evalTclString(f"set clock_tree_status [catch {{{command}}} clock_tree_result]")
    result = design.evalTclString("set clock_tree_result")
    if status != "0":
        raise TclError(f"{command}: {result}")
    return result


def plain(name):
    return name.replace("\\", "")


def iterm_name(iterm):
    return f"{plain(iterm.getInst().getName())}/{iterm.getMTerm().getName()}"


def output_net(inst, pin=None):
    for iterm in inst.getITerms():
        if iterm.isOutputSignal() and (pin is None or iterm.getMTerm().getName() == pin):
            return iterm.getNet()
    return None


def trace(design, net):
    """Loads of the clock network, with the buffers and inverters passed on the way."""
    loads, nets, buffers, gates = {}, [], set(), set()
    pending, seen = [(net, 0)], set()
    while pending:
        current, depth = pending.pop()
        if current is None or current.getId() in seen:
            continue
        seen.add(current.getId())
        nets.append(current)
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            if design.isBuffer(master) or design.isInverter(master):
                buffers.add(inst.getName())
                pending.append((output_net(inst), depth + 1))
            elif master.getName().startswith(GATE_PREFIX) and iterm.getMTerm().getName() == "CLK":
                gates.add(inst.getName())
                pending.append((output_net(inst, "GCLK"), depth))
            else:
                loads[iterm_name(iterm)] = (iterm, depth)
    return loads, nets, buffers, gates


def read_design(design, args):
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    lib_dir = os.path.join(platform, "lib", "NLDM")
    tcl_call(design, f"set_thread_count {os.environ.get('THREADS', '4')}")
    for vt in ("L", "R", "SL"):
        for group, date, suffix in LIBERTY_GROUPS:
            tcl_call(design, f"read_liberty {lib_dir}/asap7sc7p5t_{group}_{vt}VT_{args.corner}_nldm_{date}.lib{suffix}")
    tcl_call(design, f"read_liberty {lib_dir}/{SRAM_MASTER}.lib")
    tcl_call(design, f"read_db {args.database}")

    # The SDC turns on propagated clocks only once the tree is built
    tcl_call(design, "set clock_tree_built 1")
    tcl_call(design, f"read_sdc {args.sdc}")
    tcl_call(design, f"source {platform}/setRC.tcl")

    if args.spef:
        tcl_call(design, f"read_spef {args.spef}")
        return f"SPEF {args.spef}"
    signal_nets = [net for net in design.getBlock().getNets() if net.getSigType() not in ("POWER", "GROUND")]
    if any(net.getWire() is not None for net in signal_nets):
        # Extraction inside this session annotated clock arrivals about 150 ps
        # below those read from the SPEF of the same layout (closure-3), so a
        # routed database is read only with the SPEF that the flow wrote
        fail(f"{args.database} is routed: give its SPEF with --spef")
    # As the flow estimates the tree, on M5 rather than the platform's clock wire
    tcl_call(design, "set_wire_rc -clock -layer M5")
    tcl_call(design, "estimate_parasitics -placement")
    return "estimated from placement (clock wires as M5)"


def measure(args):
    import openroad

    # The design keeps no reference to its tech, so both are held here
    tech = openroad.Tech()
    design = openroad.Design(tech)
    result = {"corner": args.corner, "mode": args.mode, "clocks": {}}
    try:
        result["parasitics"] = read_design(design, args)
        timing = openroad.Timing(design)
        block = design.getBlock()
        limits = {clock: float(tcl_call(design, f"sta::time_ui_sta {value}"))
                  for clock, value in json.loads(args.slew_limits).items()}
        for clock in CLOCKS:
            sources = tcl_call(design, f"join [lmap source [get_property [get_clocks {clock}] sources] "
                                       f"{{get_full_name $source}}]").split()
            registers = tcl_call(design, f"join [lmap pin [all_registers -clock {clock} -clock_pins] "
                                         f"{{get_full_name $pin}}] \\n").splitlines()
            entry = {"sources": sources}
            result["clocks"][clock] = entry
            if len(sources) != 1 or block.findBTerm(sources[0]) is None:
                entry["problem"] = f"clock source is {sources}, not one port"
                continue
            loads, nets, buffers, gates = trace(design, block.findBTerm(sources[0]).getNet())

            # Sinks are register and SRAM clock pins, never the clock gates
            gate_names = {plain(gate) for gate in gates}
            sinks = [name for name in registers if name.rsplit("/", 1)[0] not in gate_names]
            unreached = [name for name in sinks if name not in loads]

            # Timing.getPinArrival gives the late arrival whatever min_max it is passed
            arrivals = []
            levels = []
            for name in sinks:
                if name not in loads:
                    continue
                iterm, depth = loads[name]
                levels.append(depth)
                arrivals.append(timing.getPinArrival(iterm, timing.Rise, timing.Max))

            # Registers next to the core's ports: the ends of paths from its inputs and the starts of
            # paths to its outputs
            if clock == "clk":
                ends = tcl_call(design, "join [lmap cell [get_fanout -flat -only_cells -endpoints_only -trace_arcs enabled "
                                        "-from [get_ports {" + CORE_INPUTS + "}]] {get_full_name $cell}] \\n")
                starts = tcl_call(design, "join [lmap cell [get_fanin -flat -only_cells -startpoints_only -trace_arcs enabled "
                                          "-to [get_ports {" + CORE_OUTPUTS + "}]] {get_full_name $cell}] \\n")
                port_cells = {name for name in (ends + "\n" + starts).splitlines() if name}
                entry["port_arrivals"] = [timing.getPinArrival(loads[name][0], timing.Rise, timing.Max)
                                          for name in sinks if name in loads and name.endswith("/CLK")
                                          and name.rsplit("/", 1)[0] in port_cells]
                entry["register_arrivals"] = [timing.getPinArrival(loads[name][0], timing.Rise, timing.Max)
                                              for name in sinks if name in loads and name.endswith("/CLK")]

            latency_path = f"{os.path.splitext(args.json)[0]}_{clock}_latency.rpt"
            tcl_call(design, f"report_clock_latency -clock {clock} > {latency_path}")
            with open(latency_path) as handle:
                entry["latency_report"] = handle.read()
            entry.update({
                "sinks": len(sinks),
                "sram_sinks": sum(1 for name in sinks if name.endswith("/clk")),
                "buffers": len(buffers),
                "gates": len(gates),
                "levels": [min(levels), max(levels)] if levels else [],
                "unbuffered": sum(1 for depth in levels if depth == 0),
                "unreached": unreached[:5] + ([f"... {len(unreached) - 5} more"] if len(unreached) > 5 else []),
                "unreached_count": len(unreached),
                "arrivals": arrivals,
            })

            # Slew at the clock pins of registers, SRAMs and gates
            worst = (0.0, "")
            for net in nets:
                for iterm in net.getITerms():
                    if iterm.isInputSignal() and iterm.getMTerm().getName() in ("CLK", "clk"):
                        worst = max(worst, (timing.getPinSlew(iterm, timing.Max), iterm_name(iterm)))
            entry["worst_slew"] = worst
            if clock in limits:
                worst = (0.0, "")
                over = []
                pins = 0
                for net in nets:
                    for iterm in net.getITerms():
                        slew = timing.getPinSlew(iterm, timing.Max)
                        pins += 1
                        worst = max(worst, (slew, iterm_name(iterm)))
                        if slew > limits[clock]:
                            over.append((iterm_name(iterm), slew))
                entry["slew"] = {"limit": limits[clock], "pins": pins, "worst": worst,
                                 "over": sorted(over, key=lambda item: -item[1])[:10], "over_count": len(over)}
    except TclError as error:
        result["error"] = str(error)
    with open(args.json, "w") as handle:
        json.dump(result, handle)


# Outside openroad

def slew_limits(sdc):
    """Clock-path transition limits of an SDC, by clock, in its own units."""
    limits = {}
    with open(sdc) as handle:
        for line in handle:
            match = SLEW_LIMIT.match(line.split("#")[0])
            if not match:
                continue
            named = re.search(r"get_clocks\s+\{?([^\]\}]+)", match.group(2))
            clocks = CLOCKS if "all_clocks" in match.group(2) or not named else named.group(1).split()
            for clock in clocks:
                if clock not in CLOCKS:
                    fail(f"{sdc}: clock-path slew limit on unknown clock {clock}")
                limits[clock] = min(float(match.group(1)), limits.get(clock, float("inf")))
    return limits


def run_worker(args, corner, mode, limits):
    path = os.path.join(args.out, f"{mode}_{corner}.json")
    log = os.path.join(args.out, f"{mode}_{corner}.log")
    if os.path.exists(path):
        os.remove(path)
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-python", os.path.abspath(__file__), "--measure",
               "--corner", corner, "--mode", mode, "--sdc", args.sdc_pattern.format(mode=mode),
               "--slew-limits", json.dumps(limits), "--json", path, args.database]
    if args.spef:
        command += ["--spef", args.spef]
    try:
        with open(log, "w") as handle:
            code = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        fail(f"openroad timed out after {args.timeout} s at {corner} in {mode}, see {log}")
    except OSError as error:
        fail(f"cannot run openroad: {error}")
    if code != 0 or not os.path.isfile(path):
        fail(f"openroad ended with code {code} at {corner} in {mode}, see {log}")
    with open(path) as handle:
        result = json.load(handle)
    if "error" in result:
        fail(f"{corner} {mode}: {result['error']}")
    return result


def latency_skew(report):
    """Skew of the rise edge from report_clock_latency: late latest less early earliest."""
    match = re.search(r"rise -> rise\n(?:.*\n)*?\s*([-\d.]+)\s+skew\n", report)
    return float(match.group(1)) if match else None


def picoseconds(seconds):
    return seconds * 1e12


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("database", help="database after clock-tree synthesis (4_cts.odb or 6_final.odb)")
    parser.add_argument("--corner", choices=CORNERS, default="SS")
    parser.add_argument("--mode", choices=MODES, default="func")
    parser.add_argument("--sdc-pattern", default=os.path.join(ROOT, "constraints", "{mode}.sdc"))
    parser.add_argument("--spef", help="parasitics of a routed database (default: extracted, or estimated if unrouted)")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "clock"))
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--report-only", action="store_true",
                        help="report missed design targets without failing (estimates before routing)")
    parser.add_argument("--measure", action="store_true", help=argparse.SUPPRESS)
    parser.add_argument("--sdc", help=argparse.SUPPRESS)
    parser.add_argument("--slew-limits", default="{}", help=argparse.SUPPRESS)
    parser.add_argument("--json", help=argparse.SUPPRESS)
    args = parser.parse_args()

    if args.measure:
        measure(args)
        return

    for path in [args.database] + [args.sdc_pattern.format(mode=mode) for mode in MODES] + \
            ([args.spef] if args.spef else []):
        if not os.path.isfile(path):
            fail(f"{path} not found")
    os.makedirs(args.out, exist_ok=True)
    limits = {mode: slew_limits(args.sdc_pattern.format(mode=mode)) for mode in MODES}
    problems = []
    misses = []

    # Insertion delay and skew at the stated corner and mode
    stated = run_worker(args, args.corner, args.mode, limits[args.mode])
    lines = [f"clock tree of {args.database}",
             f"corner {args.corner}, mode {args.mode}, parasitics {stated['parasitics']}, rise arrivals with the SDC's derates",
             "min, mean and max are late arrivals at the sinks, and their spread is the skew",
             "OCV skew is the latest late arrival less the earliest early one (report_clock_latency)",
             "",
             f"{'clock':<9} {'sinks':>6} {'SRAMs':>5} {'gates':>5} {'buffers':>7} {'levels':>6} "
             f"{'min ps':>7} {'mean ps':>7} {'max ps':>7} {'skew ps':>7} {'OCV skew ps':>11}"]
    for clock in CLOCKS:
        entry = stated["clocks"][clock]
        if "problem" in entry:
            problems.append(f"{clock}: {entry['problem']}")
            continue
        late = [picoseconds(value) for value in entry["arrivals"]]
        if entry["sinks"] == 0:
            problems.append(f"{clock} has no register or SRAM clock pins")
            continue
        if entry["unreached_count"]:
            problems.append(f"{entry['unreached_count']} clock pins of {clock} are not reached through buffers, "
                            f"inverters and clock gates from {entry['sources'][0]}, for example {entry['unreached'][0]}")
        if entry["unbuffered"]:
            problems.append(f"no clock tree: {entry['unbuffered']} of {entry['sinks']} sinks of {clock} have no "
                            f"buffer or inverter between them and {entry['sources'][0]}")
        if not late:
            continue
        bad = [value for value in late if not 0.0 <= value < 1e6]
        if bad:
            problems.append(f"{clock}: {len(bad)} clock pins have no clock arrival")
            continue
        ocv_skew = latency_skew(entry["latency_report"])
        if ocv_skew is None:
            problems.append(f"{clock}: no rise skew in report_clock_latency")
            continue
        levels = "-".join(str(level) for level in sorted(set(entry["levels"])))
        lines.append(f"{clock:<9} {entry['sinks']:>6} {entry['sram_sinks']:>5} {entry['gates']:>5} "
                     f"{entry['buffers']:>7} {levels:>6} {min(late):>7.1f} {statistics.mean(late):>7.1f} "
                     f"{max(late):>7.1f} {max(late) - min(late):>7.1f} {ocv_skew:>11.1f}")
    lines.append("")

    # Design targets of the clk tree
    clk_entry = stated["clocks"].get("clk", {})
    registers = [picoseconds(value) for value in clk_entry.get("register_arrivals", [])]
    ports = [picoseconds(value) for value in clk_entry.get("port_arrivals", [])]
    if not registers or not ports:
        problems.append("clk: no register or port-register arrivals for the design targets")
    else:
        typical = stated if args.corner == "TT" and args.mode == "func" else run_worker(args, "TT", "func", limits["func"])
        slew, slew_pin = typical["clocks"]["clk"]["worst_slew"]
        mean = statistics.mean(registers)
        skew = max(registers) - min(registers)
        port_offsets = [abs(value - mean) for value in ports]
        port_over = sum(1 for value in port_offsets if value > PORT_TARGET)
        rows = [(f"register skew at {args.corner}", SKEW_TARGET, skew, f"{len(registers)} registers, "
                 f"{min(registers):.1f} to {max(registers):.1f} ps", skew <= SKEW_TARGET),
                (f"port registers from the mean at {args.corner}", PORT_TARGET, max(port_offsets),
                 f"{port_over} of {len(ports)} over, mean {mean:.1f} ps", port_over == 0),
                ("clock-pin slew at TT", SLEW_TARGET, picoseconds(slew), plain(slew_pin), picoseconds(slew) <= SLEW_TARGET)]
        lines.append(f"{'clk design target':<38} {'target ps':>9} {'measured ps':>11}  result")
        for name, target, value, detail, met in rows:
            lines.append(f"{name:<38} {target:>9.1f} {value:>11.1f}  {'met' if met else 'MISSED'} ({detail})")
            if not met:
                misses.append(f"{name}: {value:.1f} ps against a target of {target:.1f} ps")
    lines.append("")

    # Clock-path slew at every corner and mode, where the SDC sets a limit
    if not any(limits.values()):
        lines.append("No SDC sets set_max_transition -clock_path, so clock-path slew is not checked.")
    else:
        lines.append("")
        lines.append(f"{'corner':<6} {'mode':<6} {'clock':<9} {'limit ps':>8} {'pins':>6} {'worst ps':>8} {'over':>5}  worst pin")
        for corner in CORNERS:
            for mode in MODES:
                if not limits[mode]:
                    lines.append(f"{corner:<6} {mode:<6} no clock-path limit in {args.sdc_pattern.format(mode=mode)}")
                    continue
                result = stated if (corner, mode) == (args.corner, args.mode) else run_worker(args, corner, mode, limits[mode])
                for clock in sorted(limits[mode]):
                    slew = result["clocks"].get(clock, {}).get("slew")
                    if slew is None or slew["pins"] == 0:
                        problems.append(f"{corner} {mode}: no clock-path slew read for {clock}")
                        continue
                    worst, pin = slew["worst"]
                    lines.append(f"{corner:<6} {mode:<6} {clock:<9} {picoseconds(slew['limit']):>8.1f} {slew['pins']:>6} "
                                 f"{picoseconds(worst):>8.1f} {slew['over_count']:>5}  {pin}")
                    if slew["over_count"]:
                        problems.append(f"{corner} {mode}: {slew['over_count']} pins of {clock} are over the "
                                        f"clock-path slew limit of {picoseconds(slew['limit']):.1f} ps, worst "
                                        f"{picoseconds(worst):.1f} ps at {pin}")

    report = os.path.join(args.out, "clock_tree.rpt")
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"clock_tree: table in {report}")
    for problem in problems:
        print(f"clock_tree: FAIL: {problem}")
    for miss in misses:
        print(f"clock_tree: {'missed' if args.report_only else 'FAIL'}: {miss}")
    if problems or (misses and not args.report_only):
        sys.exit(1)
    print("clock_tree: PASS" if not misses else "clock_tree: REPORTED, design targets missed")


if __name__ == "__main__":
    main()
