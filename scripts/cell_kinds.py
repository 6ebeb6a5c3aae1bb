#!/usr/bin/env python3
"""Placed cells and cell area of final databases by kind: flops, logic, clock tree, repair, hold, spares.

Run with OpenROAD's Python:
    openroad -no_init -no_splash -exit -python scripts/cell_kinds.py [--expect-spares] DB [DB ...]

Fillers, taps, decaps and macros are left out, as in sign-off's placed-cell count.
Hold cells are the resizer's hold<N>; clock cells are the tree's buffers and the
clock gates (a name with clk, a dont-touch cell other than a tie cell, or an ICG);
repair cells are the resizer's other inserted cells. Spares are the cells named
spare_*, and each must still have the master that the flow gave its kind.
Exits 1 on a missing or empty database, a spare of another master or an unknown
spare, and with --expect-spares on a database without spares.
"""
import argparse
import collections
import os
import re
import sys

import odb

REPAIR_NAME = re.compile(r"(rebuffer|wire|split|load_slew|clone|input|output|place|eco_\w+)\d+")
KINDS = ("flops", "logic", "clock", "repair", "hold")

# Masters of the spare kinds as the flow creates them
SPARE_MASTERS = {
    "nand2a": "NAND2x1_ASAP7_75t_R",
    "nand2b": "NAND2x1_ASAP7_75t_R",
    "nor2a": "NOR2x1_ASAP7_75t_R",
    "nor2b": "NOR2x1_ASAP7_75t_R",
    "inva": "INVx2_ASAP7_75t_R",
    "invb": "INVx2_ASAP7_75t_R",
    "aoi22": "AOI22x1_ASAP7_75t_R",
    "oai22": "OAI22x1_ASAP7_75t_R",
    "xnor2": "XNOR2x1_ASAP7_75t_R",
    "ao22": "AO22x1_ASAP7_75t_R",
    "buf": "BUFx2_ASAP7_75t_R",
    "delay": "HB2xp67_ASAP7_75t_R",
    "flop": "SDFHx1_ASAP7_75t_L",
    "tiehi": "TIEHIx1_ASAP7_75t_R",
    "tielo": "TIELOx1_ASAP7_75t_R",
}
SPARE_GROUP_NAME = re.compile(r"spare_g\d+_([a-z0-9]+)")
REVISION_TIE = ("spare_revision_tiehi", "TIEHIx1_ASAP7_75t_R")


def fail(message):
    print(f"cell_kinds: FAIL: {message}", flush=True)
    os._exit(1)


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    inst_name = inst.getName()
    if inst_name.startswith("spare_"):
        return "spares"
    if re.fullmatch(r"hold\d+", inst_name):
        return "hold"
    # The metal revision's tie cells are dont-touch but count as logic
    if inst.isDoNotTouch() and not name.startswith("TIE"):
        return "clock"
    if "clk" in inst_name.lower() or name.startswith("ICG"):
        return "clock"
    if REPAIR_NAME.fullmatch(inst_name):
        return "repair"
    if name.startswith(("SDF", "DFF", "DLL")):
        return "flops"
    return "logic"


def expected_master(inst_name):
    if inst_name == REVISION_TIE[0]:
        return REVISION_TIE[1]
    match = SPARE_GROUP_NAME.fullmatch(inst_name)
    if match is None:
        return None
    return SPARE_MASTERS.get(match.group(1))


def main(argv):
    parser = argparse.ArgumentParser(prog="cell_kinds.py")
    parser.add_argument("databases", nargs="*")
    parser.add_argument("--expect-spares", action="store_true", help="fail on a database without spares")
    parser.add_argument("--max-hold", type=int, help="fail above this many hold cells")
    parser.add_argument("--max-placed", type=int, help="fail above this many placed cells without spares")
    args = parser.parse_args(argv)
    if not args.databases:
        fail("no database given")

    failures = []
    for path in args.databases:
        if not os.path.isfile(path):
            fail(f"no database {path}")
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            fail(f"{path} has no block")
        counts = dict.fromkeys(KINDS + ("spares",), 0)
        areas = dict.fromkeys(KINDS + ("spares",), 0.0)
        spare_masters = collections.Counter()
        wrong = []
        for inst in chip.getBlock().getInsts():
            kind = kind_of(inst)
            if kind is None:
                continue
            master = inst.getMaster()
            counts[kind] += 1
            areas[kind] += master.getWidth() * master.getHeight() / 1e6
            if kind == "spares":
                spare_masters[master.getName()] += 1
                expected = expected_master(inst.getName())
                if expected != master.getName():
                    wrong.append((inst.getName(), master.getName(), expected or "no spare of this name"))
        if counts["flops"] == 0 or counts["logic"] == 0:
            fail(f"{path}: no flops or no logic counted")

        # Table
        shown = KINDS + (("spares",) if counts["spares"] else ())
        print(f"cell_kinds: {path}")
        print(f"  {'kind':8s} {'cells':>8s} {'area um2':>10s}")
        for kind in shown:
            print(f"  {kind:8s} {counts[kind]:8d} {areas[kind]:10.1f}")
        print(f"  {'total':8s} {sum(counts.values()):8d} {sum(areas.values()):10.1f}")

        # Spares
        if counts["spares"]:
            without = sum(counts[kind] for kind in KINDS)
            print(f"  placed cells without spares: {without} ({sum(areas[kind] for kind in KINDS):.1f} um2)")
            print("  spare masters:")
            for master, count in sorted(spare_masters.items(), key=lambda item: (-item[1], item[0])):
                print(f"    {master:24s} {count:6d}")
            for inst_name, master, expected in wrong:
                print(f"  spare {inst_name} is {master}, expected {expected}")
            if wrong:
                failures.append(f"{path}: {len(wrong)} spares swapped, resized or unknown")
            else:
                print("  every spare keeps the master of its kind")
        elif args.expect_spares:
            failures.append(f"{path}: no spares")

        # Budgets of a speed grade
        placed = sum(counts[kind] for kind in KINDS)
        if args.max_hold is not None:
            verdict = "within" if counts["hold"] <= args.max_hold else "over"
            print(f"  hold cells {counts['hold']}, {verdict} the budget of {args.max_hold}")
            if counts["hold"] > args.max_hold:
                failures.append(f"{path}: {counts['hold']} hold cells, over {args.max_hold}")
        if args.max_placed is not None:
            verdict = "within" if placed <= args.max_placed else "over"
            print(f"  placed cells without spares {placed}, {verdict} the budget of {args.max_placed}")
            if placed > args.max_placed:
                failures.append(f"{path}: {placed} placed cells without spares, over {args.max_placed}")
    sys.stdout.flush()
    if failures:
        fail("; ".join(failures))
    os._exit(0)


main(sys.argv[1:])
