#!/usr/bin/env python3
"""Pins of each hand-off timing model against the netlist's ports."""

import argparse
import re
import sys

SHOWN = 5
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Unreadable(Exception):
    pass


# Netlist

def netlist_ports(path):
    """{name: (direction, msb, lsb)} of the first module, with None for a scalar's bounds."""
    ports = {}
    module = None
    declaration = re.compile(r"\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;")
    with open(path) as stream:
        for line in stream:
            if module is None:
                found = re.match(r"\s*module\s+(\S+)", line)
                if found:
                    module = found.group(1)
                continue
            found = declaration.match(line)
            if found:
                direction, msb, lsb, name = found.groups()
                ports[name] = (direction, None if msb is None else int(msb), None if lsb is None else int(lsb))
            elif re.match(r"\s*(wire|assign|endmodule|[A-Za-z_]\w*\s+\S+\s*\()", line):
                break
    if module is None or not ports:
        raise Unreadable(f"{path}: no module with ports")
    return module, ports


# Liberty

def liberty_groups(path):
    """The library as nested groups: (kind, arguments, attributes, children)."""
    with open(path) as stream:
        text = re.sub(r"/\*.*?\*/", "", stream.read(), flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Unreadable(f"{path}: ends early")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Unreadable(f"{path}: '{expected}' expected, found '{token}' at token {position}")
        position += 1
        return token

    def statement():
        name = take()
        if tokens[position] == ":":
            take(":")
            value = take()
            while tokens[position] != ";":
                value += take()
            take(";")
            return ("attribute", name, value.strip('"'))
        take("(")
        arguments = []
        while tokens[position] != ")":
            token = take()
            if token != ",":
                arguments.append(token.strip('"'))
        take(")")
        if tokens[position] == "{":
            take("{")
            group = (name, arguments, {}, [])
            while tokens[position] != "}":
                item = statement()
                if item[0] == "attribute":
                    group[2][item[1]] = item[2]
                elif item[0] == "group":
                    group[3].append(item[1])
            take("}")
            return ("group", group)
        if position < len(tokens) and tokens[position] == ";":
            take(";")
        return ("complex", name, arguments)

    kind, library = statement()
    if kind != "group" or library[0] != "library":
        raise Unreadable(f"{path}: no library group")
    return library


def liberty_ports(path, cell_name):
    library = liberty_groups(path)
    types = {group[1][0]: group[2] for group in library[3] if group[0] == "type"}
    cells = [group for group in library[3] if group[0] == "cell" and group[1] == [cell_name]]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells named {cell_name}")
    ports = {}
    members = {}
    supplies = {}
    for group in cells[0][3]:
        kind, arguments, attributes, children = group
        if kind == "pg_pin":
            supplies[arguments[0]] = attributes.get("pg_type")
        elif kind == "pin":
            ports[arguments[0]] = (attributes.get("direction"), None, None)
        elif kind == "bus":
            name = arguments[0]
            bus_type = types.get(attributes.get("bus_type"))
            if bus_type is None:
                raise Unreadable(f"{path}: bus {name} has no known bus_type")
            msb = int(bus_type["bit_from"])
            lsb = int(bus_type["bit_to"])
            if int(bus_type["bit_width"]) != abs(msb - lsb) + 1:
                raise Unreadable(f"{path}: bus type of {name} is {bus_type['bit_width']} wide from {msb} to {lsb}")
            ports[name] = (attributes.get("direction"), msb, lsb)
            members[name] = {child[1][0]: child[2].get("direction") for child in children if child[0] == "pin"}
    return ports, members, supplies


def compare(label, ports, members, expected):
    faults = []
    for name in sorted(set(ports) | set(expected)):
        if name not in ports:
            faults.append(f"{label}: port {name} {expected[name]} missing")
        elif name not in expected:
            faults.append(f"{label}: pin {name} {ports[name]} is not a port of the netlist")
        elif ports[name] != expected[name]:
            faults.append(f"{label}: {name} is {ports[name]}, the netlist has {expected[name]}")
        elif name in members:
            direction, msb, lsb = expected[name]
            bits = {f"{name}[{bit}]" for bit in range(min(msb, lsb), max(msb, lsb) + 1)}
            if set(members[name]) != bits:
                faults.append(f"{label}: bus {name} has {len(members[name])} member pins for {len(bits)} bits")
            wrong = sorted(bit for bit, bit_direction in members[name].items() if bit_direction != direction)
            if wrong:
                faults.append(f"{label}: {len(wrong)} members of {name} are not {direction}, first {wrong[0]}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("liberty", nargs="+")
    parser.add_argument("--physical", required=True, help="netlist with supply ports")
    args = parser.parse_args()

    try:
        module, expected = netlist_ports(args.netlist)
        physical_module, physical = netlist_ports(args.physical)
    except (OSError, Unreadable) as error:
        print(f"check_liberty_ports: FAIL: cannot read: {error}")
        return 1
    buses = sum(1 for port in expected.values() if port[1] is not None)
    print(f"check_liberty_ports: {module} in {args.netlist} has {len(expected)} ports, {buses} of them buses")

    # Supplies are the ports that only the physical netlist has
    faults = []
    if physical_module != module or any(physical.get(name) != port for name, port in expected.items()):
        faults.append(f"{args.physical}: its signal ports are not those of {args.netlist}")
    supply_ports = sorted(set(physical) - set(expected))
    print(f"check_liberty_ports: supply ports {' '.join(supply_ports)} in {args.physical}")
    if not supply_ports:
        faults.append(f"{args.physical}: no supply ports")

    for path in args.liberty:
        try:
            ports, members, supplies = liberty_ports(path, module)
        except (OSError, Unreadable, KeyError, ValueError, IndexError) as error:
            faults.append(f"{path}: cannot read: {error}")
            continue
        found = compare(path, ports, members, expected)
        if sorted(supplies) != supply_ports:
            found.append(f"{path}: pg_pins {sorted(supplies)}, supply ports {supply_ports}")
        untyped = sorted(name for name, kind in supplies.items() if kind not in ("primary_power", "primary_ground"))
        if untyped:
            found.append(f"{path}: pg_pins {untyped} are neither primary power nor ground")
        print(f"{path}: {len(ports)} pins, {len(supplies)} pg_pins, {len(found)} differences")
        faults.extend(found)

    for fault in faults[:SHOWN]:
        print(f"  {fault}")
    if len(faults) > SHOWN:
        print(f"  ... {len(faults) - SHOWN} more")
    if faults:
        print(f"check_liberty_ports: FAIL: {len(faults)} differences")
        return 1
    print(f"check_liberty_ports: PASS: {len(args.liberty)} models have exactly the netlist's ports, "
          "directions and bus ranges, and its supplies as pg_pins")
    return 0


if __name__ == "__main__":
    sys.exit(main())
