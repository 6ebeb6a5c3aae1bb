#!/usr/bin/env python3
"""Worst setup path at SS and worst hold path at FF of the functional mode (or of the modes given), from sign-off folders."""

import argparse
import json
import os
import sys

# Side, corner, report of the timing run, figure of report.json
CHECKS = [
    ("setup", "SS", "setup.rpt", "setup_slack_{mode}_SS_ns"),
    ("hold", "FF", "hold.rpt", "hold_slack_{mode}_FF_ns"),
]
MODE_NAMES = {"func": "functional", "shift": "shift"}
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]
# The reports give slack to four digits
SLACK_DIGITS = 4


class Unreadable(Exception):
    pass


# Paths of report_checks -format full_clock_expanded

def read_paths(path):
    with open(path) as stream:
        lines = stream.read().splitlines()
    paths = []
    for line in lines:
        if line.startswith("Startpoint: "):
            paths.append([])
        if paths:
            paths[-1].append(line)
    if not paths:
        raise Unreadable(f"{path}: no path")
    return [read_path(path_lines, path) for path_lines in paths]


def read_path(lines, path):
    header = next((number for number, line in enumerate(lines) if line.split() == COLUMNS), None)
    if header is None:
        raise Unreadable(f"{path}: path from '{lines[0]}' has no column header {' '.join(COLUMNS)}")
    column = lines[header].index("Description")
    cut = lines[header].index("Slew") + len("Slew")
    rows = [line[cut:] for line in lines[header + 2:]]
    description = column - cut

    def find(text, start=0):
        for number in range(start, len(rows)):
            if rows[number][description:].strip() == text:
                return number
        raise Unreadable(f"{path}: path from '{lines[0]}' has no '{text}' line")

    def is_pin(number):
        return rows[number][description - 2:description - 1] in ("^", "v")

    arrival = find("data arrival time")
    required = find("data required time", arrival)
    slack_row = next((number for number in range(required, len(rows))
                      if rows[number][description:].startswith("slack (")), None)
    if slack_row is None:
        raise Unreadable(f"{path}: path from '{lines[0]}' has no slack line")
    try:
        slack = float(rows[slack_row].split()[0])
    except (IndexError, ValueError):
        raise Unreadable(f"{path}: cannot read the slack in '{rows[slack_row].strip()}'")

    start = lines[0].split()[1]
    if not any(line.startswith("Endpoint: ") for line in lines[:header]):
        raise Unreadable(f"{path}: path from '{lines[0]}' has no endpoint")

    # Launch edge, launch clock at the startpoint, data pin at the endpoint
    launch = next((number for number in range(arrival)
                   if rows[number][description:].strip() == "input external delay"
                   or rows[number][description:].startswith(start + "/")), None)
    if launch is None:
        raise Unreadable(f"{path}: path from '{lines[0]}' has no launch line of its startpoint")
    data = max((number for number in range(launch, arrival) if is_pin(number)), default=launch)
    picked = [0, launch, data, arrival]

    # Capture edge, capture clock at the endpoint, then every adjustment
    capture_edge = next((number for number in range(arrival + 1, required) if rows[number].strip()), None)
    if capture_edge is None:
        raise Unreadable(f"{path}: path from '{lines[0]}' has no capture clock")
    capture = max((number for number in range(arrival + 1, required) if is_pin(number)), default=capture_edge)
    picked += list(range(arrival, capture_edge + 1)) + list(range(capture, slack_row + 1))

    quoted = [line.rstrip() for line in lines[:header]]
    while quoted and not quoted[-1]:
        quoted.pop()
    quoted += ["", lines[header][cut:].rstrip()]
    gap = " " * description + "..."
    last = None
    for number in sorted(set(picked)):
        if last is not None and number != last + 1:
            quoted.append(gap)
        quoted.append(rows[number].rstrip())
        last = number
    return {"slack": slack, "lines": quoted}


def worst_paths(folder, modes):
    report = os.path.join(folder, "report.json")
    with open(report) as stream:
        try:
            content = json.load(stream)
        except ValueError as error:
            raise Unreadable(f"{report}: not JSON ({error})")
    figures = content.get("figures") if isinstance(content, dict) else None
    if not isinstance(figures, dict):
        raise Unreadable(f"{report}: no figures")
    name = os.path.basename(os.path.normpath(folder))
    blocks = []
    for mode, (side, corner, file_name, key) in [(mode, check) for mode in modes for check in CHECKS]:
        key = key.format(mode=mode)
        if not isinstance(figures.get(key), (int, float)):
            raise Unreadable(f"{report}: no figure {key}")
        rpt = os.path.join(folder, "timing", mode, corner, file_name)
        worst = min(read_paths(rpt), key=lambda path: path["slack"])

        # The report must hold the path that sign-off judged
        if abs(worst["slack"] - figures[key]) > 0.6 * 10 ** -SLACK_DIGITS:
            raise Unreadable(f"{rpt}: worst slack {worst['slack']:.4f} ns, but {report} gives {key} {figures[key]} ns")
        blocks += [f"``{name}``, worst {side} path of the {MODE_NAMES[mode]} mode at {corner} ({rpt}), "
                   f"slack {worst['slack'] * 1000:+.1f} ps::", ""]
        blocks += ["    " + line if line else "" for line in worst["lines"]]
        blocks.append("")
    return blocks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folders", nargs="+", metavar="FOLDER", help="sign-off output folder (build/signoff/NAME)")
    parser.add_argument("--modes", nargs="+", choices=sorted(MODE_NAMES), default=["func"])
    args = parser.parse_args()

    lines = []
    for folder in args.folders:
        try:
            lines += worst_paths(folder, args.modes)
        except (OSError, Unreadable, ValueError) as error:
            print(f"worst_paths: FAIL: {error}", file=sys.stderr)
            return 1
    print("\n".join(lines).rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
