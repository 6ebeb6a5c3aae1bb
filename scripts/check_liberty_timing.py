#!/usr/bin/env python3
"""A hand-off timing model read back in a trivial top, against the routed design at the same corner."""

import argparse
import json
import os
import subprocess
import sys

from check_liberty_ports import Unreadable, netlist_ports

# Both sessions run without derates, which write_timing_model sets aside.
# Setup, hold and the late clock-to-output must then agree within MARGIN_PS:
# JSON reports give 4 digits (1 ps above 1 ns), and output tables are
# interpolated linearly between load points (0.7 ps at 4 fF at SS). Each arc
# holds only the latest path, so the model's early clock-to-output may be later
# than the routed one by EARLY_SPREAD of it as well. The earliest path to an
# output was at most 4.8% shorter than the latest on the routed base and drop.
MARGIN_PS = 3.0
EARLY_SPREAD = 0.06
TIMEOUT_S = 1800
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "port_timing.tcl")

# A few ports of each interface. rst_n is left out because its bound is a
# set_max_delay that ignores clock latency, which no setup arc of the model
# can express.
INTERFACES = {
    "tuple": ["tuple_valid", "tuple_data[0]", "tuple_data[64]", "tuple_data[127]", "tuple_ready"],
    "challenge": ["challenge_valid", "challenge_data[0]", "challenge_data[123]", "challenge_ready"],
    "proof": ["proof_ready", "proof_valid", "proof_data[0]", "proof_data[123]"],
    "ring": ["ring_in_valid", "ring_in_data[0]", "ring_in_data[47]", "ring_rst_n", "ring_out_valid",
             "ring_out_data[0]", "ring_out_data[47]"],
    "scan": ["scan_in[0]", "scan_in[6]", "scan_in[7]", "scan_out[0]", "scan_out[6]", "scan_out[7]"],
}


def write_top(path, module, ports):
    names = sorted(ports)
    lines = [f"module {module}_top ({', '.join(names)});"]
    for name in names:
        direction, msb, lsb = ports[name]
        lines.append(f"  {direction} {'' if msb is None else f'[{msb}:{lsb}] '}{name};")
    lines.append(f"  {module} u_model ({', '.join(f'.{name}({name})' for name in names)});")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def run_session(command, environment, log_path):
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            return f"timed out after {TIMEOUT_S} s"
    if result.returncode != 0:
        return f"exit {result.returncode}, see {log_path}"
    return None


def measures(path):
    """{(port, quantity): (value in ps, path end, check margin in ps)} from one session's reports."""
    with open(path) as stream:
        items = json.load(stream)
    found = {}
    for item in items:
        checks = item["report"]["checks"]
        if not checks:
            continue
        check = checks[0]
        slack = check["slack"] * 1e12
        if item["direction"] == "input":
            # Setup and hold as seen from the port, up to a constant of the clock
            # and its uncertainty. The port's own arrival takes out the input
            # delay and, in the routed design, the latency of the reference pin.
            arrival = check["source_path"][0]["arrival"] * 1e12
            margin = check["margin"] * 1e12
            if item["path_delay"] == "max":
                found[(item["port"], "setup")] = (-(slack + arrival), check["endpoint"], margin)
            else:
                found[(item["port"], "hold")] = (arrival - slack, check["endpoint"], margin)
        else:
            quantity = "late clock-to-output" if item["path_delay"] == "max" else "early clock-to-output"
            found[(item["port"], quantity)] = (check["data_arrival_time"] * 1e12, check["startpoint"], None)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True, choices=("slow", "typical", "fast"))
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--database", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--sdc", default="constraints/func.sdc")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    for path in (args.liberty, args.netlist, args.database, args.spef, args.sdc):
        if not os.path.isfile(path):
            print(f"check_liberty_timing: FAIL: no file {path}")
            return 1
    try:
        module, ports = netlist_ports(args.netlist)
    except (OSError, Unreadable) as error:
        print(f"check_liberty_timing: FAIL: cannot read: {error}")
        return 1

    # Same constraints for both sessions
    sdc = os.path.join(args.out, "func_no_driver.sdc")
    with open(args.sdc) as source, open(sdc, "w") as copy:
        dropped = 0
        for line in source:
            if line.startswith("set_driving_cell "):
                dropped += 1
                continue
            copy.write(line)
    if dropped == 0:
        print(f"check_liberty_timing: FAIL: no set_driving_cell in {args.sdc}")
        return 1
    top = os.path.join(args.out, f"{module}_top.v")
    write_top(top, module, ports)

    sampled = [port for names in INTERFACES.values() for port in names]
    unknown = [port for port in sampled if port.split("[")[0] not in ports]
    if unknown:
        print(f"check_liberty_timing: FAIL: ports {unknown} are not in {args.netlist}")
        return 1
    environment = dict(os.environ, PORT_CORNER=args.corner, PORT_SDC=sdc, PORT_LIST=" ".join(sampled))
    sessions = {
        "model": (["sta", "-no_splash", "-exit", SCRIPT],
                  dict(environment, PORT_DESIGN="model", PORT_LIBERTY=args.liberty, PORT_TOP=top)),
        "routed": (["openroad", "-threads", "2", "-no_init", "-no_splash", "-exit", SCRIPT],
                   dict(environment, PORT_DESIGN="routed", PORT_DATABASE=args.database, PORT_SPEF=args.spef)),
    }
    results = {}
    for label, (command, session_environment) in sessions.items():
        report = os.path.join(args.out, f"{label}.json")
        if os.path.exists(report):
            os.remove(report)
        error = run_session(command, dict(session_environment, PORT_OUT=report), os.path.join(args.out, f"{label}.log"))
        if error:
            print(f"check_liberty_timing: FAIL: {label} session: {error}")
            return 1
        try:
            results[label] = measures(report)
        except (OSError, ValueError, KeyError, IndexError) as error:
            print(f"check_liberty_timing: FAIL: cannot read {report}: {error}")
            return 1

    # Comparison
    print(f"check_liberty_timing: {args.liberty} against {args.database} with {args.spef}, corner {args.corner}")
    print(f"{'port':22} {'quantity':22} {'model':>9} {'routed':>9} {'diff':>7}  routed path")
    faults = []
    compared = {name: set() for name in INTERFACES}
    model = results["model"]
    routed = results["routed"]
    for interface, names in INTERFACES.items():
        for port in names:
            quantities = ("setup", "hold") if ports[port.split("[")[0]][0] == "input" \
                else ("late clock-to-output", "early clock-to-output")
            for quantity in quantities:
                key = (port, quantity)
                if key not in model and key not in routed:
                    print(f"{port:22} {quantity:22} {'-':>9} {'-':>9} {'':>7}  no path in either")
                    continue
                if key not in model or key not in routed:
                    faults.append(f"{port} {quantity}: only the {'model' if key in model else 'routed design'} has a path")
                    continue
                value, _, margin = model[key]
                reference, endpoint, _ = routed[key]
                difference = value - reference
                if margin is not None:
                    # Shown as the model's own setup or hold time
                    value, reference = margin, margin - difference
                low, high = -MARGIN_PS, MARGIN_PS
                if quantity == "early clock-to-output":
                    high += EARLY_SPREAD * reference
                verdict = "" if low <= difference <= high else "  OUT"
                print(f"{port:22} {quantity:22} {value:9.1f} {reference:9.1f} {difference:7.1f}  {endpoint}{verdict}")
                if verdict:
                    faults.append(f"{port} {quantity}: model {value:.1f} ps, routed {reference:.1f} ps")
                compared[interface].add(quantity.split()[-1] if "clock" in quantity else quantity)

    # Every interface must be compared on setup, hold and clock-to-output
    for interface, quantities in compared.items():
        missing = {"setup", "hold", "clock-to-output"} - quantities
        if missing:
            faults.append(f"{interface}: nothing compared for {', '.join(sorted(missing))}")

    for fault in faults:
        print(f"  {fault}")
    if faults:
        print(f"check_liberty_timing: FAIL: {len(faults)} items outside the margin or not compared")
        return 1
    print(f"check_liberty_timing: PASS: setup, hold and late clock-to-output within {MARGIN_PS:.0f} ps, "
          f"early clock-to-output within {MARGIN_PS:.0f} ps plus {EARLY_SPREAD:.0%} at every sampled port")
    return 0


if __name__ == "__main__":
    sys.exit(main())
