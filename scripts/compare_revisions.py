"""Frozen floorplan of the two revisions: outline, pins, SRAMs and power grid, and their hand-off abstracts."""

import argparse
import collections
import os
import sys

import odb

SUPPLY_NETS = ("VDD", "VSS")
SHOWN = 5
WIDTH = 160


def fail_to_read(message):
    print(f"compare_revisions: FAIL: {message}")
    sys.exit(1)


def load(path):
    if not os.path.isfile(path):
        fail_to_read(f"no database {path}")
    db = odb.dbDatabase.create()
    try:
        db = odb.read_db(db, path)
    except Exception as error:
        fail_to_read(f"cannot read {path}: {error}")
    if db is None or db.getChip() is None or db.getChip().getBlock() is None:
        fail_to_read(f"{path} holds no block")
    return db.getChip().getBlock()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def enum_name(value):
    return str(value).split(".")[-1]


# Views of one database

def outline(block):
    points = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
    core = [(point.getX(), point.getY()) for point in block.getCoreAreaPolygon().getPoints()]
    return {
        "database units per um": [block.getDbUnitsPerMicron()],
        "die box": [rect(block.getDieArea())],
        "die polygon": points,
        "core box": [rect(block.getCoreArea())],
        "core polygon": core,
    }


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for pin in bterm.getBPins():
            status = enum_name(pin.getPlacementStatus())
            for box in pin.getBoxes():
                shapes.append((box.getTechLayer().getName(), *rect(box), status))
        found[bterm.getName()] = (bterm.getIoType(), bterm.getSigType(), tuple(sorted(shapes)))
    return found


def srams(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock():
            continue
        halo = inst.getHalo()
        found[inst.getName()] = (master.getName(), *inst.getOrigin(), enum_name(inst.getOrient()),
                                 enum_name(inst.getPlacementStatus()),
                                 rect(halo) if halo is not None else None)
    return found


def via_shapes(via):
    return tuple(sorted((box.getTechLayer().getName(), *rect(box)) for box in via.getBoxes()))


def power_grid(block):
    """Every special wire and via of each supply net, as a multiset."""
    found = {}
    for name in SUPPLY_NETS:
        net = block.findNet(name)
        if net is None:
            continue
        shapes = collections.Counter()
        for swire in net.getSWires():
            for box in swire.getWires():
                kind = enum_name(box.getWireShapeType())
                if box.isVia():
                    via = box.getTechVia() or box.getBlockVia()
                    shapes[("via", via.getName(), *box.getViaXY(), kind, via_shapes(via))] += 1
                else:
                    shapes[("wire", box.getTechLayer().getName(), *rect(box), kind)] += 1
        found[name] = shapes
    return found


# Views of one hand-off abstract, read with the kit's technology LEF

def load_lef(tech_path, path):
    for needed in (tech_path, path):
        if not os.path.isfile(needed):
            fail_to_read(f"no LEF {needed}")
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_path)
    lib = odb.read_lef(db, path)
    masters = lib.getMasters() if lib is not None else []
    if len(masters) != 1:
        fail_to_read(f"{path} holds {len(masters)} macros, not one")
    return masters[0]


def abstract(master):
    outline_view = {
        "macro": [master.getName(), enum_name(master.getType())],
        "size": [(master.getWidth(), master.getHeight())],
        "origin": [tuple(master.getOrigin())],
    }
    obstructions = collections.Counter()
    for box in master.getObstructions():
        obstructions[(box.getTechLayer().getName(), *rect(box))] += 1
    for polygon in master.getPolygonObstructions():
        points = tuple((point.getX(), point.getY()) for point in polygon.getPolygon().getPoints())
        outline_view[f"obstruction polygon {polygon.getTechLayer().getName()}"] = list(points)
    signal_pins = {}
    supply_pins = {}
    for mterm in master.getMTerms():
        shapes = tuple(sorted((box.getTechLayer().getName(), *rect(box))
                              for pin in mterm.getMPins() for box in pin.getGeometry()))
        found = supply_pins if mterm.getSigType() in ("POWER", "GROUND") else signal_pins
        found[mterm.getName()] = (mterm.getIoType(), mterm.getSigType(), shapes)
    return outline_view, signal_pins, supply_pins, obstructions


def describe_obstruction(shape):
    return f"{shape[0]} ({shape[1]}, {shape[2]}, {shape[3]}, {shape[4]})"


# Comparison

differences = []


def differ(section, lines):
    if not lines:
        return
    differences.append(section)
    print(f"DIFFER {section}: {len(lines)}")
    for line in lines[:SHOWN]:
        print(f"  {line if len(line) <= WIDTH else line[:WIDTH] + ' ...'}")
    if len(lines) > SHOWN:
        print(f"  ... {len(lines) - SHOWN} more")


def first_change(base, drop):
    """Where two long vertex lists first differ."""
    index = next((index for index, pair in enumerate(zip(base, drop)) if pair[0] != pair[1]), min(len(base), len(drop)))
    base_vertex = base[index] if index < len(base) else "end"
    drop_vertex = drop[index] if index < len(drop) else "end"
    return f"{len(base)} and {len(drop)} vertices, first change at {index}: base {base_vertex}, drop {drop_vertex}"


def compare_keys(section, base, drop, describe):
    lines = []
    for key in sorted(set(base) | set(drop)):
        if key in base and key in drop and base[key] != drop[key] and isinstance(base[key], list) \
                and len(base[key]) > 2:
            lines.append(f"{key}: {first_change(base[key], drop[key])}")
        elif key not in drop:
            lines.append(f"{key}: only in base ({describe(base[key])})")
        elif key not in base:
            lines.append(f"{key}: only in drop ({describe(drop[key])})")
        elif base[key] != drop[key]:
            lines.append(f"{key}: base {describe(base[key])}, drop {describe(drop[key])}")
    differ(section, lines)


def describe_shape(shape):
    if shape[0] == "via":
        return f"via {shape[1]} at ({shape[2]}, {shape[3]}) {shape[4]}"
    return f"wire {shape[1]} ({shape[2]}, {shape[3]}, {shape[4]}, {shape[5]}) {shape[6]}"


def compare_counts(section, base, drop, describe=describe_shape):
    lines = []
    for shape in sorted(set(base) | set(drop), key=str):
        if base[shape] != drop[shape]:
            lines.append(f"{describe(shape)}: {base[shape]} in base, {drop[shape]} in drop")
    differ(section, lines)


def compare_pins(section, base, drop):
    """Pins by name, with the shapes that only one revision has."""
    lines = []
    for name in sorted(set(base) | set(drop)):
        if name not in drop or name not in base:
            lines.append(f"{name}: only in {'base' if name in base else 'drop'}")
        elif base[name][:2] != drop[name][:2]:
            lines.append(f"{name}: base {base[name][0]} {base[name][1]}, drop {drop[name][0]} {drop[name][1]}")
        elif base[name][2] != drop[name][2]:
            only_base = sorted(set(base[name][2]) - set(drop[name][2]))
            only_drop = sorted(set(drop[name][2]) - set(base[name][2]))
            lines.append(f"{name}: only in base {only_base[:2]}, only in drop {only_drop[:2]}")
    differ(section, lines)


def compare_abstracts(tech_path, base_path, drop_path):
    views = {}
    empty = []
    for label, path in (("base", base_path), ("drop", drop_path)):
        views[label] = abstract(load_lef(tech_path, path))
        outline_view, signal_pins, supply_pins, obstructions = views[label]
        if not signal_pins:
            empty.append(f"{label} abstract has no pins")
        if sorted(supply_pins) != list(SUPPLY_NETS):
            empty.append(f"{label} abstract has supply pins {sorted(supply_pins)}")
        if not obstructions:
            empty.append(f"{label} abstract has no obstructions")
    for message in empty:
        print(f"compare_revisions: FAIL: {message}")
    if empty:
        sys.exit(1)

    compare_keys("abstract outline", views["base"][0], views["drop"][0], lambda value: " ".join(str(item) for item in value))
    compare_pins("abstract pins", views["base"][1], views["drop"][1])
    compare_pins("abstract supply pins", views["base"][2], views["drop"][2])
    compare_counts("abstract obstructions", views["base"][3], views["drop"][3], describe_obstruction)
    _, signal_pins, supply_pins, obstructions = views["base"]
    supply_shapes = sum(len(value[2]) for value in supply_pins.values())
    print(f"compared abstracts: {len(signal_pins)} pins, {supply_shapes} supply pin shapes, "
          f"{sum(obstructions.values())} obstruction rectangles in base")


def main():
    parser = argparse.ArgumentParser(
        usage="openroad -no_init -exit -python scripts/compare_revisions.py BASE.odb DROP.odb [--lef BASE.lef DROP.lef]")
    parser.add_argument("base")
    parser.add_argument("drop")
    parser.add_argument("--lef", nargs=2, metavar=("BASE.lef", "DROP.lef"), help="hand-off abstracts to compare too")
    parser.add_argument("--tech-lef", default=os.path.join(os.environ.get("PLATFORM_DIR", ""), "lef",
                                                           "asap7_tech_1x_201209.lef"))
    args = parser.parse_args()
    base_path, drop_path = args.base, args.drop
    base = load(base_path)
    drop = load(drop_path)
    print(f"compare_revisions: base {base_path}")
    print(f"compare_revisions: drop {drop_path}")

    # Nothing to compare is no pass
    empty = []
    views = {}
    for label, block in (("base", base), ("drop", drop)):
        views[label] = (outline(block), pins(block), srams(block), power_grid(block))
        _, pin_view, sram_view, grid_view = views[label]
        if not pin_view:
            empty.append(f"{label} has no pins")
        if not sram_view:
            empty.append(f"{label} has no SRAMs")
        for name in SUPPLY_NETS:
            if not grid_view.get(name):
                empty.append(f"{label} has no special wires on {name}")
    for message in empty:
        print(f"compare_revisions: FAIL: {message}")
    if empty:
        sys.exit(1)

    base_outline, base_pins, base_srams, base_grid = views["base"]
    drop_outline, drop_pins, drop_srams, drop_grid = views["drop"]
    compare_keys("outline", base_outline, drop_outline, lambda value: " ".join(str(item) for item in value))
    compare_keys("pins", base_pins, drop_pins, lambda value: f"{value[0]} {value[1]} {' '.join(map(str, value[2]))}")
    compare_keys("SRAMs", base_srams, drop_srams,
                 lambda value: f"{value[0]} at ({value[1]}, {value[2]}) {value[3]} {value[4]} halo {value[5]}")
    for name in SUPPLY_NETS:
        compare_counts(f"power grid {name}", base_grid[name], drop_grid[name])
    if args.lef:
        compare_abstracts(args.tech_lef, *args.lef)

    # Summary
    grid_shapes = sum(sum(base_grid[name].values()) for name in SUPPLY_NETS)
    print(f"compared: die polygon of {len(base_outline['die polygon'])} vertices, {len(base_pins)} pins, "
          f"{len(base_srams)} SRAMs, {grid_shapes} power grid shapes in base")
    if differences:
        print(f"compare_revisions: FAIL, revisions differ in {', '.join(differences)}")
        sys.exit(1)
    abstracts = " and the hand-off abstracts" if args.lef else ""
    print(f"compare_revisions: PASS, outline, pins, SRAMs and power grid{abstracts} are identical")


main()
