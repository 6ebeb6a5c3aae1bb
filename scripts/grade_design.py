#!/usr/bin/env python3
"""Writes the 1.2 GHz grade's design file from the drop's, or with --check fails when they differ.

The grade is the drop's sources at a core clock of 0.833 ns: the same files,
bench and model, with the core clock's period and target, the grade's flow
settings and the grade's constraints.
"""

import json
import sys

SOURCE = "designs/jamesonite_drop.json"
TARGET = "designs/jamesonite_drop_1200.json"
PERIOD_NS = 0.833
DEFINES = ["JAMESONITE_GRADE_1200"]


def grade_design(drop):
    design = json.loads(json.dumps(drop))
    clocks = [clock for clock in design["clocks"] if clock["port"] == "clk"]
    if len(clocks) != 1:
        sys.exit(f"grade design: {SOURCE} has {len(clocks)} entries for clk, expected 1")
    clocks[0]["period_ns"] = PERIOD_NS
    clocks[0]["target_ns"] = PERIOD_NS
    if design["flow"] != {"config": "flow/config.mk", "sdc": ["constraints/func.sdc"]}:
        sys.exit(f"grade design: {SOURCE} has flow settings {design['flow']}, expected the shared ones")
    design["flow"] = {"config": "flow/grade_1200.mk", "sdc": ["constraints/func_1200.sdc"]}
    # The grade's variant of the RTL: registers moved within the accumulation
    # loop's stage (doc/specification.rst, speed grade)
    if design.get("defines"):
        sys.exit(f"grade design: {SOURCE} has defines {design['defines']}, expected none")
    design["defines"] = DEFINES
    return design


def main():
    with open(SOURCE) as file:
        text = json.dumps(grade_design(json.load(file)), indent=2) + "\n"

    if sys.argv[1:] == ["--check"]:
        try:
            with open(TARGET) as file:
                written = file.read()
        except OSError as error:
            sys.exit(f"grade design: {error}")
        if written != text:
            sys.exit(f"grade design: {TARGET} differs from {SOURCE} at {PERIOD_NS} ns, run scripts/grade_design.py")
        print(f"grade design: {TARGET} matches {SOURCE} at {PERIOD_NS} ns")
        return
    if sys.argv[1:]:
        sys.exit("usage: scripts/grade_design.py [--check]")

    with open(TARGET, "w") as file:
        file.write(text)
    print(f"grade design: wrote {TARGET}")


if __name__ == "__main__":
    main()
