#!/usr/bin/env python3
"""Hand-off abstract against the final DEF: outline polygon and every pin."""

import argparse
import sys

SHOWN = 5


class Unreadable(Exception):
    pass


def to_dbu(text, units):
    value = float(text) * units
    if abs(value - round(value)) > 1e-6:
        raise Unreadable(f"{text} um is off the {units} per um grid")
    return round(value)


def polygon_key(points):
    """A closed polygon as its vertex cycle, starting at the lowest vertex, counterclockwise."""
    points = list(points)
    if len(points) > 1 and points[0] == points[-1]:
        points.pop()
    area = sum(x0 * y1 - x1 * y0 for (x0, y0), (x1, y1) in zip(points, points[1:] + points[:1]))
    if area < 0:
        points.reverse()
    start = points.index(min(points))
    return tuple(points[start:] + points[:start])


def rectangle_polygon(x0, y0, x1, y1):
    return polygon_key([(x0, y0), (x1, y0), (x1, y1), (x0, y1)])


# LEF, as write_abstract_lef writes it

def read_lef(path):
    with open(path) as stream:
        lines = [line.split() for line in stream]
    units = None
    macro = None
    size = None
    pins = {}
    obstructions = []
    pin = None
    layer = None
    section = None
    for number, words in enumerate(lines, 1):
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
            size = (to_dbu(words[1], units), to_dbu(words[3], units))
        elif keyword == "PIN":
            pin = words[1]
            pins[pin] = {"direction": None, "use": None, "shapes": set()}
            section = "pin"
        elif keyword == "DIRECTION" and section == "pin":
            pins[pin]["direction"] = words[1]
        elif keyword == "USE" and section == "pin":
            pins[pin]["use"] = words[1]
        elif keyword == "OBS":
            section = "obs"
        elif keyword == "LAYER":
            layer = words[1]
        elif keyword == "RECT":
            box = tuple(to_dbu(word, units) for word in words[1:5])
            if section == "pin":
                pins[pin]["shapes"].add((layer, box))
            elif section == "obs":
                obstructions.append((layer, rectangle_polygon(*box)))
            else:
                raise Unreadable(f"{where}: RECT outside a pin or OBS")
        elif keyword == "POLYGON" and section == "obs":
            values = [to_dbu(word, units) for word in words[1:] if word != ";"]
            obstructions.append((layer, polygon_key(list(zip(values[0::2], values[1::2])))))
        elif keyword == "END":
            if words == ["END"] and section == "obs":
                section = None
            elif section == "pin" and words[1:] == [pin]:
                section = None
        else:
            raise Unreadable(f"{where}: unexpected '{' '.join(words)}'")
    if units is None or macro is None or size is None:
        raise Unreadable(f"{path}: no units, macro or size")
    return {"macro": macro, "size": size, "pins": pins, "obstructions": obstructions}


# DEF, up to the end of its pins

def def_statements(path):
    """Yield each statement of the DEF up to the end of its pins, as a list of words."""
    words = []
    with open(path) as stream:
        for line in stream:
            if line.startswith("END "):
                if words:
                    raise Unreadable(f"{path}: '{line.strip()}' inside a statement")
                yield line.split()
                if line.strip() == "END PINS":
                    return
                continue
            for word in line.split():
                words.append(word)
                if word == ";":
                    yield words
                    words = []
    raise Unreadable(f"{path}: no end of the pins")


def read_def(path):
    units = None
    design = None
    die = None
    pins = {}
    in_pins = False
    for words in def_statements(path):
        keyword = words[0]
        if keyword == "UNITS":
            units = int(words[3])
        elif keyword == "DESIGN":
            design = words[1]
        elif keyword == "DIEAREA":
            values = [int(word) for word in words if word.lstrip("-").isdigit()]
            points = list(zip(values[0::2], values[1::2]))
            if len(points) == 2:
                (x0, y0), (x1, y1) = points
                die = rectangle_polygon(x0, y0, x1, y1)
            else:
                die = polygon_key(points)
        elif keyword == "PINS":
            in_pins = True
        elif keyword == "-" and in_pins:
            name, pin = read_def_pin(words, path)
            pins[name] = pin
        elif in_pins and keyword == "END":
            break
    if units is None or die is None or not pins:
        raise Unreadable(f"{path}: no units, die area or pins")
    return {"design": design, "units": units, "die": die, "pins": pins}


def read_def_pin(words, path):
    name = words[1]
    pin = {"direction": None, "use": None, "shapes": set()}
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word != "+":
            if word == ";":
                break
            raise Unreadable(f"{path}: pin {name}: unexpected '{word}'")
        key = words[index + 1]
        if key in ("NET", "DIRECTION", "USE"):
            if key != "NET":
                pin[key.lower()] = words[index + 2]
            index += 3
        elif key == "SPECIAL":
            index += 2
        elif key == "PORT":
            ports.append([])
            index += 2
        elif key == "LAYER":
            if not ports:
                ports.append([])
            values = [int(value) for value in (words[index + 4], words[index + 5], words[index + 8], words[index + 9])]
            ports[-1].append(("shape", words[index + 2], values))
            index += 11
        elif key in ("FIXED", "PLACED", "COVER"):
            if not ports:
                ports.append([])
            ports[-1].append(("place", int(words[index + 3]), int(words[index + 4]), words[index + 6]))
            index += 7
        else:
            raise Unreadable(f"{path}: pin {name}: '+ {key}' is not read by this check")
    for port in ports:
        places = [item for item in port if item[0] == "place"]
        if len(places) != 1:
            raise Unreadable(f"{path}: pin {name}: a port without one placement")
        _, x, y, orient = places[0]
        if orient != "N":
            raise Unreadable(f"{path}: pin {name}: orientation {orient} is not read by this check")
        for item in port:
            if item[0] == "shape":
                _, layer, (x0, y0, x1, y1) = item
                pin["shapes"].add((layer, (x + x0, y + y0, x + x1, y + y1)))
    return name, pin


# Comparison

def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    parser.add_argument("def_file", metavar="def")
    args = parser.parse_args()

    try:
        lef = read_lef(args.lef)
        layout = read_def(args.def_file)
    except (OSError, Unreadable, ValueError, IndexError) as error:
        print(f"check_lef: FAIL: cannot read: {error}")
        return 1

    faults = []

    # Outline
    die = layout["die"]
    xs = [x for x, _ in die]
    ys = [y for _, y in die]
    if lef["macro"] != layout["design"]:
        faults.append(f"macro {lef['macro']}, design {layout['design']}")
    if min(xs) != 0 or min(ys) != 0 or lef["size"] != (max(xs), max(ys)):
        faults.append(f"SIZE {lef['size']} is not the die's bounding box {(max(xs), max(ys))} from the origin")
    if not lef["obstructions"]:
        faults.append("no obstruction carries the outline")
    layers = sorted({layer for layer, _ in lef["obstructions"]})
    for layer, polygon in lef["obstructions"]:
        if polygon != die:
            faults.append(f"obstruction on {layer} is {polygon}, the die is {die}")

    # Pins
    lef_pins = lef["pins"]
    def_pins = layout["pins"]
    for name in sorted(set(lef_pins) | set(def_pins)):
        if name not in def_pins:
            faults.append(f"pin {name} only in the LEF")
        elif name not in lef_pins:
            faults.append(f"pin {name} only in the DEF")
        else:
            for item in ("direction", "use"):
                if lef_pins[name][item] != def_pins[name][item]:
                    faults.append(f"pin {name} {item}: LEF {lef_pins[name][item]}, DEF {def_pins[name][item]}")
            if lef_pins[name]["shapes"] != def_pins[name]["shapes"]:
                extra = sorted(lef_pins[name]["shapes"] - def_pins[name]["shapes"])
                missing = sorted(def_pins[name]["shapes"] - lef_pins[name]["shapes"])
                faults.append(f"pin {name} shapes: only in the LEF {extra[:2]}, only in the DEF {missing[:2]}")

    shapes = sum(len(pin["shapes"]) for pin in lef_pins.values())
    print(f"check_lef: {args.lef} against {args.def_file}")
    print(f"compared: die polygon of {len(die)} vertices, obstructions on {len(layers)} layers, "
          f"{len(lef_pins)} LEF pins and {len(def_pins)} DEF pins with {shapes} LEF shapes")
    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if len(faults) > SHOWN:
        print(f"  ... {len(faults) - SHOWN} more")
    if faults:
        print(f"check_lef: FAIL: {len(faults)} differences")
        return 1
    print("check_lef: PASS: outline and every pin's direction, use, layers and rectangles match the DEF")
    return 0


if __name__ == "__main__":
    sys.exit(main())
