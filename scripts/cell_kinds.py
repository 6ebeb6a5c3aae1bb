#!/usr/bin/env python3
"""Placed cells and cell area of final databases by kind: flops, logic, clock tree, repair, hold.

Run with OpenROAD's Python:
    openroad -no_init -no_splash -exit -python scripts/cell_kinds.py DB [DB ...]

Fillers, taps, decaps and macros are left out, as in sign-off's placed-cell count.
Hold cells are the resizer's hold<N>; clock cells are the tree's buffers and the
clock gates (a name with clk, a dont-touch cell or an ICG); repair cells are the
resizer's other inserted cells. Exits 1 on a missing or empty database.
"""
import os
import re
import sys

import odb

REPAIR_NAME = re.compile(r"(rebuffer|wire|split|load_slew|clone|input|output|place|eco_\w+)\d+")
KINDS = ("flops", "logic", "clock", "repair", "hold")


def fail(message):
    print(f"cell_kinds: FAIL: {message}", flush=True)
    os._exit(1)


def kind_of(inst):
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock() or name.startswith(("FILLER", "TAPCELL", "DECAP")):
        return None
    inst_name = inst.getName()
    if re.fullmatch(r"hold\d+", inst_name):
        return "hold"
    if inst.isDoNotTouch() or "clk" in inst_name.lower() or name.startswith("ICG"):
        return "clock"
    if REPAIR_NAME.fullmatch(inst_name):
        return "repair"
    if name.startswith(("SDF", "DFF", "DLL")):
        return "flops"
    return "logic"


def main(paths):
    if not paths:
        fail("no database given")
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no database {path}")
        db = odb.dbDatabase.create()
        odb.read_db(db, path)
        chip = db.getChip()
        if chip is None or chip.getBlock() is None:
            fail(f"{path} has no block")
        counts = dict.fromkeys(KINDS, 0)
        areas = dict.fromkeys(KINDS, 0.0)
        for inst in chip.getBlock().getInsts():
            kind = kind_of(inst)
            if kind is None:
                continue
            master = inst.getMaster()
            counts[kind] += 1
            areas[kind] += master.getWidth() * master.getHeight() / 1e6
        if counts["flops"] == 0 or counts["logic"] == 0:
            fail(f"{path}: no flops or no logic counted")
        print(f"cell_kinds: {path}")
        print(f"  {'kind':8s} {'cells':>8s} {'area um2':>10s}")
        for kind in KINDS:
            print(f"  {kind:8s} {counts[kind]:8d} {areas[kind]:10.1f}")
        print(f"  {'total':8s} {sum(counts.values()):8d} {sum(areas.values()):10.1f}")
    sys.stdout.flush()
    os._exit(0)


main(sys.argv[1:])
