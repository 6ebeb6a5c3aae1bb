#!/usr/bin/env python3
"""Pin list of the block as reStructuredText, from a final DEF or a hand-off LEF."""

import argparse
import os
import sys

# Interface of each port, by exact name first and then by prefix
INTERFACES = [
    ("clk", "core clock"),
    ("rst_n", "core reset"),
    ("ring_clk", "ring clock"),
    ("ring_rst_n", "ring reset"),
    ("ring_node_id", "ring node number"),
    ("ring_", "register ring"),
    ("tuple_", "tuple stream"),
    ("challenge_", "challenge link"),
    ("proof_", "proof link"),
    ("scan_", "scan"),
    ("test_mode", "scan"),
]
SIDE_ORDER = ["west", "south", "notch west", "notch south", "east", "north"]
DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}


class Unreadable(Exception):
    pass


def port_name(pin):
    return pin.split("[")[0]


def interface_of(pin):
    name = port_name(pin)
    for key, interface in INTERFACES:
        if name == key or (key.endswith("_") and name.startswith(key)):
            return interface
    raise Unreadable(f"pin {pin}: no interface for port {name}")


# DEF, up to the end of its pins

def read_def(path):
    units = None
    design = None
    die = None
    pins = {}
    words = []
    in_pins = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            stripped = line.strip()
            if stripped == "END PINS":
                if not in_pins or words:
                    raise Unreadable(f"{path} line {number}: END PINS out of place")
                break
            if not in_pins and not stripped.startswith(("UNITS", "DESIGN ", "DIEAREA", "PINS")):
                continue
            words.extend(stripped.split())
            if not words or words[-1] != ";":
                continue
            statement, words = words, []
            keyword = statement[0]
            if keyword == "UNITS":
                units = int(statement[3])
            elif keyword == "DESIGN":
                design = statement[1]
            elif keyword == "DIEAREA":
                values = [int(word) for word in statement if word.lstrip("-").isdigit()]
                die = list(zip(values[0::2], values[1::2]))
                if len(die) == 2:
                    (x0, y0), (x1, y1) = die
                    die = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
            elif keyword == "PINS":
                in_pins = True
            elif keyword == "-" and in_pins:
                name, pin = read_def_pin(statement, path)
                pins[name] = pin
            else:
                raise Unreadable(f"{path} line {number}: '{' '.join(statement[:4])}' is not read by this script")
        else:
            raise Unreadable(f"{path}: no END PINS")
    if units is None or die is None or not pins:
        raise Unreadable(f"{path}: no units, die area or pins")
    return {"design": design, "units": units, "die": die, "pins": pins}


def read_def_pin(words, path):
    name = words[1]
    pin = {"direction": None, "use": None, "shapes": []}
    shapes = []
    place = None
    index = 2
    while index < len(words) and words[index] != ";":
        if words[index] != "+":
            raise Unreadable(f"{path}: pin {name}: unexpected '{words[index]}'")
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            if key != "NET":
                pin[key.lower()] = words[index + 2]
            index += 3
        elif key in ("SPECIAL", "PORT"):
            index += 2
        elif key == "LAYER":
            box = [int(words[index + offset]) for offset in (4, 5, 8, 9)]
            shapes.append((words[index + 2], box))
            index += 11
        elif key in ("FIXED", "PLACED", "COVER"):
            if place is not None or words[index + 6] != "N":
                raise Unreadable(f"{path}: pin {name}: a second placement or an orientation other than N")
            place = (int(words[index + 3]), int(words[index + 4]))
            index += 7
        else:
            raise Unreadable(f"{path}: pin {name}: '+ {key}' is not read by this script")
    if place is None or not shapes:
        raise Unreadable(f"{path}: pin {name}: no placement or no shape")
    x, y = place
    pin["shapes"] = [(layer, (x + x0, y + y0, x + x1, y + y1)) for layer, (x0, y0, x1, y1) in shapes]
    return name, pin


# LEF, as the hand-off views write it

def read_lef(path):
    units = None
    macro = None
    size = None
    die = None
    pins = {}
    pin = None
    layer = None
    section = None
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            where = f"{path} line {number}"
            if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "CLASS", "FOREIGN", "PORT"):
                continue
            if keyword == "DATABASE":
                units = int(words[2])
            elif keyword == "MACRO":
                if macro is not None:
                    raise Unreadable(f"{where}: a second macro {words[1]}")
                macro = words[1]
            elif keyword == "SIZE":
                size = (round(float(words[1]) * units), round(float(words[3]) * units))
            elif keyword == "PIN":
                pin = words[1]
                pins[pin] = {"direction": None, "use": None, "shapes": []}
                section = "pin"
            elif keyword in ("DIRECTION", "USE") and section == "pin":
                pins[pin][keyword.lower()] = words[1]
            elif keyword == "OBS":
                section = "obs"
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and section == "pin":
                box = tuple(round(float(word) * units) for word in words[1:5])
                pins[pin]["shapes"].append((layer, box))
            elif keyword == "RECT" and section == "obs":
                continue
            elif keyword == "POLYGON" and section == "obs":
                values = [round(float(word) * units) for word in words[1:] if word != ";"]
                die = list(zip(values[0::2], values[1::2]))
            elif keyword == "END":
                if section == "obs" and words == ["END"]:
                    section = None
                elif section == "pin" and words[1:] == [pin]:
                    section = None
            else:
                raise Unreadable(f"{where}: unexpected '{' '.join(words)}'")
    if units is None or macro is None or size is None or not pins:
        raise Unreadable(f"{path}: no units, macro, size or pins")
    if die is None:
        die = [(0, 0), (size[0], 0), size, (0, size[1])]
    return {"design": macro, "units": units, "die": die, "pins": pins}


def read_layout(path):
    with open(path) as stream:
        head = stream.read(4096)
    if "DIEAREA" in head or "DESIGN " in head:
        return read_def(path)
    if "MACRO " in head:
        return read_lef(path)
    raise Unreadable(f"{path}: neither a DEF nor a LEF")


# Sides of the outline

def inside(die, x, y):
    crossings = 0
    for (x0, y0), (x1, y1) in zip(die, die[1:] + die[:1]):
        if (y0 > y) != (y1 > y) and x < x0 + (y - y0) * (x1 - x0) / (y1 - y0):
            crossings += 1
    return crossings % 2 == 1


def side_of(die, box):
    """The edge of the die polygon that the pin shape sits on, by name."""
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    x0, y0, x1, y1 = box
    centre = ((x0 + x1) / 2, (y0 + y1) / 2)
    for (ax, ay), (bx, by) in zip(die, die[1:] + die[:1]):
        if ax == bx and x0 <= ax <= x1 and min(ay, by) <= centre[1] <= max(ay, by):
            if ax == min(xs):
                return "west"
            if ax == max(xs):
                return "east"
            return "notch west" if inside(die, ax - 1, centre[1]) else "notch east"
        if ay == by and y0 <= ay <= y1 and min(ax, bx) <= centre[0] <= max(ax, bx):
            if ay == min(ys):
                return "south"
            if ay == max(ys):
                return "north"
            return "notch south" if inside(die, centre[0], ay - 1) else "notch north"
    return None


def pin_rows(layout):
    units = layout["units"]
    rows = []
    supplies = []
    for name, pin in layout["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            supplies.append((name, pin))
            continue
        if len(pin["shapes"]) != 1:
            raise Unreadable(f"pin {name}: {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        side = side_of(layout["die"], box)
        if side is None:
            raise Unreadable(f"pin {name}: shape {box} is on no edge of the die")
        if pin["direction"] not in DIRECTIONS:
            raise Unreadable(f"pin {name}: direction {pin['direction']}")
        rows.append({
            "name": name,
            "direction": DIRECTIONS[pin["direction"]],
            "layer": layer,
            "side": side,
            "x": (box[0] + box[2]) / 2 / units,
            "y": (box[1] + box[3]) / 2 / units,
            "interface": interface_of(name),
        })
    rows.sort(key=lambda row: (SIDE_ORDER.index(row["side"]) if row["side"] in SIDE_ORDER else len(SIDE_ORDER),
                               row["y"] if "west" in row["side"] or "east" in row["side"] else row["x"]))
    return rows, sorted(supplies)


def pin_key(layout):
    return {name: (pin["direction"], pin["use"], sorted(pin["shapes"])) for name, pin in layout["pins"].items()}


# Output

def simple_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def side_summary(rows):
    summary = []
    for side in SIDE_ORDER:
        on_side = [row for row in rows if row["side"] == side]
        if not on_side:
            continue
        along = sorted(row["y"] if "west" in side or "east" in side else row["x"] for row in on_side)
        steps = [round(b - a, 3) for a, b in zip(along, along[1:])]
        interfaces = []
        for row in on_side:
            if row["interface"] not in interfaces:
                interfaces.append(row["interface"])
        summary.append([side, ", ".join(interfaces), " ".join(sorted({row["layer"] for row in on_side})),
                        str(len(on_side)), f"{along[0]:.3f}", f"{along[-1]:.3f}",
                        f"{min(steps):.3f}" if steps else "-"])
    return summary


def supply_rows(supplies, units):
    rows = []
    for name, pin in supplies:
        layers = sorted({layer for layer, _ in pin["shapes"]})
        centres = sorted((box[0] + box[2]) / 2 / units for _, box in pin["shapes"])
        widths = sorted({(box[2] - box[0]) / units for _, box in pin["shapes"]})
        rows.append([name, pin["use"].lower(), " ".join(layers), str(len(pin["shapes"])),
                     "/".join(f"{width:g}" for width in widths),
                     f"{centres[0]:.3f}", f"{centres[-1]:.3f}"])
    return rows


NUMBERS = {3: "three", 4: "four", 5: "five", 6: "six"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="final DEF or hand-off LEF")
    parser.add_argument("--run", required=True, help="the run that wrote the source, for the first line")
    parser.add_argument("--same", metavar="OTHER", action="append", default=[],
                        help="DEF or LEF of another layout, whose pins and outline must be identical (repeatable)")
    parser.add_argument("--out", required=True)
    parser.add_argument("--expect", metavar="TABLE",
                        help="committed pin list (doc/pins.rst) whose outline, sides, supply and signal pins "
                             "the source must match line for line")
    args = parser.parse_args()

    try:
        layout = read_layout(args.source)
        rows, supplies = pin_rows(layout)
        others = [(path, read_layout(path)) for path in args.same]
    except (OSError, Unreadable, ValueError, IndexError, TypeError) as error:
        print(f"pin_table: FAIL: cannot read: {error}")
        return 1
    if not rows:
        print(f"pin_table: FAIL: {args.source} has no signal pin")
        return 1
    mine = pin_key(layout)
    for path, other in others:
        theirs = pin_key(other)
        differences = sorted(name for name in set(mine) | set(theirs) if mine.get(name) != theirs.get(name))
        if sorted(other["die"]) != sorted(layout["die"]) or differences:
            print(f"pin_table: FAIL: {path} differs in its outline or in {len(differences)} pins, "
                  f"first {differences[:3]}")
            return 1

    units = layout["units"]
    source = os.path.relpath(args.source)
    lines = [
        f".. Generated by scripts/pin_table.py from {source} (run {args.run}). Do not edit.",
        "",
        "Jamesonite-GKR pin list",
        "=======================",
        "",
        f"These are the {len(rows)} signal pins and {len(supplies)} supply pins of ``{layout['design']}`` "
        f"as placed in run {args.run}.",
        "Coordinates are the centre of each pin shape in um from the die origin, the southwest corner of "
        "the L, whose vertices are "
        + ", ".join(f"({x / units:g}, {y / units:g})" for x, y in layout["die"]) + ".",
    ]
    if others:
        names = [os.path.relpath(path) for path, _ in others]
        joined = names[0] if len(names) == 1 else ", ".join(names[:-1]) + " and " + names[-1]
        lines.append(f"The pins and the outline of {joined} are identical, "
                     f"so the list serves {'both layouts' if len(names) == 1 else 'all ' + NUMBERS.get(len(names) + 1, str(len(names) + 1)) + ' layouts'}.")
    lines += ["", "Sides", "-----", "",
              "Positions along a side are y on the west side and on the notch's west side, and x on the others.", ""]
    lines += simple_table(["side", "interfaces", "layer", "pins", "first", "last", "closest step"], side_summary(rows))
    lines += ["", "Supply pins", "-----------", "",
              "Each supply pin is a set of vertical M9 straps of the power mesh. The centres of the outermost "
              "straps are given.", ""]
    lines += simple_table(["pin", "use", "layer", "straps", "width", "first x", "last x"], supply_rows(supplies, units))
    lines += ["", "Signal pins", "-----------", "",
              "The pins are listed by side and then by position along the side.", ""]
    lines += simple_table(["pin", "dir", "layer", "side", "x", "y", "interface"],
                          [[f"``{row['name']}``", row["direction"], row["layer"], row["side"],
                            f"{row['x']:.3f}", f"{row['y']:.3f}", row["interface"]] for row in rows])

    if args.expect:
        # The outline's vertices and every table, from the sides on; the
        # lines that name the run and the other layouts may differ
        def held(text_lines):
            vertices = [line for line in text_lines if line.startswith("Coordinates are the centre")]
            try:
                start = text_lines.index("Sides")
            except ValueError:
                return None
            return vertices + text_lines[start:]
        try:
            with open(args.expect) as handle:
                expected = held(handle.read().splitlines())
        except OSError as error:
            print(f"pin_table: FAIL: cannot read {args.expect}: {error}")
            return 1
        mine_lines = held(lines)
        if not expected or len(expected) < 10:
            print(f"pin_table: FAIL: {args.expect} has no pin list")
            return 1
        if mine_lines != expected:
            changed = [f"{a!r} != {b!r}" for a, b in zip(mine_lines, expected) if a != b]
            print(f"pin_table: FAIL: {source} differs from {args.expect} in {len(changed)} lines "
                  f"(and {abs(len(mine_lines) - len(expected))} lines in length), first: {changed[:2]}")
            return 1
        print(f"pin_table: {source} matches the outline, sides, supply and signal pins of {args.expect} "
              f"({len(expected)} lines)")

    temporary = args.out + ".new"
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(temporary, args.out)
    print(f"pin_table: {len(rows)} signal pins and {len(supplies)} supply pins from {source} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
