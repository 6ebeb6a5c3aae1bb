#!/usr/bin/env python3
"""Metal revision field of CAPABILITY (bits 11:8) traced to its own tie cells in a flat netlist."""

import argparse
import collections
import glob
import gzip
import os
import re
import sys

# Equivalence checking sees a kept tie cell and a folded constant alike, so we walk
# each bit's cone back to registers, SRAM macros and ports and look for the tie cell.
WRAPPER = "u_registers.u_metal_revision."
SPARE_TIE = "spare_revision_tiehi"
FIELD_BITS = range(8, 12)
HOLD_REGISTER = "cross_rdata[{bit}]_reg"
CONSTANT_BITS = {"0": "1'b0", "1": "1'b1"}
FLAVORS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}


class CheckError(Exception):
    pass


def fail(message):
    print(f"metal_revision: FAIL: {message}")
    sys.exit(1)


# Liberty

LIBERTY_TOKEN = re.compile(
    r"/\*.*?\*/"
    r"|\b(\w+)\s*\(([^)]*)\)\s*\{"
    r"|\b(direction|clock_gating_integrated_cell|next_state|data_in)\s*:\s*(\"[^\"]*\"|[^;\s]+)"
    r"|[{}]",
    re.S)
STATE_GROUPS = {"ff", "latch", "ff_bank", "latch_bank", "statetable"}


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.sequential = False
        self.macro = False
        self.state_inputs = set()

    def stops_cone(self):
        return self.sequential or self.macro


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    try:
        with opener(path, "rt") as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")

    stack = []
    cell = None
    count = 0
    for match in LIBERTY_TOKEN.finditer(text):
        group, argument, attribute, value = match.groups()
        if group:
            parent = stack[-1] if stack else None
            name = argument.strip().strip('"')
            if group == "cell":
                cell = Cell(name)
                cells[name] = cell
                count += 1
                stack.append("cell")
            elif cell is not None and parent == "cell" and group in ("pin", "bus"):
                stack.append(("port", name))
            else:
                stack.append(group)
                if cell is not None and group in STATE_GROUPS:
                    cell.sequential = True
                elif cell is not None and group == "memory":
                    cell.macro = True
        elif attribute:
            if cell is None:
                continue
            value = value.strip('"')
            if attribute == "direction":
                if isinstance(stack[-1], tuple):
                    cell.directions[stack[-1][1]] = value
            elif attribute == "clock_gating_integrated_cell":
                cell.sequential = True
            else:
                cell.state_inputs.update(re.findall(r"[A-Za-z_]\w*", value))
        elif match.group(0) == "}":
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            if stack.pop() == "cell":
                cell = None
        elif match.group(0) == "{":
            stack.append("other")
    if stack:
        raise CheckError(f"{path}: unbalanced braces")
    if count == 0:
        raise CheckError(f"{path}: no cells")


def kit_liberty(netlist):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set and no --liberty was given")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    flavors = {FLAVORS.get(master.rsplit("_", 1)[-1]) for master, _ in netlist.instances.values()
               if "_ASAP7_75t_" in master}
    paths = []
    for flavor in sorted(flavors):
        if flavor is None:
            raise CheckError("a standard cell of unknown threshold flavor")
        found = sorted(glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_*_{flavor}_TT_nldm_*.lib*")))
        if not found:
            raise CheckError(f"no {flavor} Liberty in {lib_dir}")
        paths += found
    paths.append(os.path.join(lib_dir, "fakeram_256x128.lib"))
    return paths


# Netlist

NETLIST_TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][\w$]*)"
    r"|(\d*'[sS]?[bBhHdDoO]\s*[0-9a-fA-FxXzZ_?]+|\d+)"
    r"|([()\[\]{}.,;:=#])"
    r"|(\S)")
UNESCAPE = re.compile(r"\\(.)")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}
KEYWORDS = DECLARATIONS | {"module", "endmodule", "assign"}


class Netlist:
    def __init__(self):
        self.module = None
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.instances = {}
        self.aliases = []


def tokenize(text, path):
    text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = []
    for match in NETLIST_TOKEN.finditer(text):
        escaped, word, number, mark, other = match.groups()
        if other:
            line = text.count("\n", 0, match.start()) + 1
            raise CheckError(f"{path}:{line}: cannot parse '{other}'")
        if escaped is not None:
            tokens.append(("id", UNESCAPE.sub(r"\1", escaped)))
        elif word is not None:
            tokens.append(("key" if word in KEYWORDS else "id", word))
        elif number is not None:
            tokens.append(("num", number.replace(" ", "")))
        else:
            tokens.append(("mark", mark))
    return tokens


def constant_bits(text):
    if "'" not in text:
        value, width = int(text), 32
        return [CONSTANT_BITS[b] for b in format(value, f"0{width}b")]
    width_text, body = text.split("'")
    body = body.lstrip("sS")
    base, digits = body[0].lower(), body[1:].replace("_", "")
    if re.search(r"[xXzZ?]", digits):
        raise CheckError(f"unknown constant {text}")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(width_text) if width_text else 32
    return [CONSTANT_BITS[b] for b in format(value, f"0{width}b")[-width:]]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.position = 0
        self.path = path

    def peek(self, offset=0):
        position = self.position + offset
        return self.tokens[position] if position < len(self.tokens) else ("end", "")

    def take(self, kind=None, value=None):
        token = self.peek()
        if token[0] == "end":
            raise CheckError(f"{self.path}: ends inside a statement")
        if (kind and token[0] != kind) or (value and token[1] != value):
            raise CheckError(f"{self.path}: expected {value or kind}, found '{token[1]}' "
                             f"near token {self.position}")
        self.position += 1
        return token

    def skip_to(self, mark):
        while self.peek() != ("mark", mark):
            self.take()
        self.take()

    def range(self):
        self.take("mark", "[")
        high = int(self.take("num")[1])
        self.take("mark", ":")
        low = int(self.take("num")[1])
        self.take("mark", "]")
        return high, low

    def bits(self, netlist):
        kind, value = self.peek()
        if kind == "num":
            self.take()
            return constant_bits(value)
        if (kind, value) == ("mark", "{"):
            self.take()
            if self.peek()[0] == "num" and self.peek(1) == ("mark", "{"):
                count = int(self.take()[1])
                self.take("mark", "{")
                inner = self.bits(netlist)
                self.take("mark", "}")
                self.take("mark", "}")
                return inner * count
            result = self.bits(netlist)
            while self.peek() == ("mark", ","):
                self.take()
                result += self.bits(netlist)
            self.take("mark", "}")
            return result
        name = self.take("id")[1]
        if self.peek() == ("mark", "["):
            self.take()
            high = int(self.take("num")[1])
            if self.peek() == ("mark", ":"):
                self.take()
                low = int(self.take("num")[1])
                self.take("mark", "]")
                step = -1 if high >= low else 1
                return [f"{name}[{index}]" for index in range(high, low + step, step)]
            self.take("mark", "]")
            return [f"{name}[{high}]"]
        if name in netlist.ranges:
            high, low = netlist.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{index}]" for index in range(high, low + step, step)]
        return [name]


def read_netlist(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CheckError(f"cannot read {path}: {error}")
    parser = Parser(tokenize(text, path), path)
    netlist = Netlist()

    # Header
    parser.take("key", "module")
    netlist.module = parser.take("id")[1]
    parser.skip_to(";")

    # Body
    while True:
        kind, value = parser.peek()
        if kind == "end":
            raise CheckError(f"{path}: no endmodule")
        if (kind, value) == ("key", "endmodule"):
            parser.take()
            break
        if kind == "key" and value in DECLARATIONS:
            parser.take()
            span = parser.range() if parser.peek() == ("mark", "[") else None
            while True:
                name = parser.take("id")[1]
                if span:
                    netlist.ranges[name] = span
                bits = [f"{name}[{index}]" for index in range(min(span), max(span) + 1)] if span else [name]
                if value == "input":
                    netlist.inputs.update(bits)
                elif value == "output":
                    netlist.outputs.update(bits)
                elif value == "inout":
                    raise CheckError(f"{path}: inout port {name} is not handled")
                if parser.take("mark")[1] == ";":
                    break
            continue
        if (kind, value) == ("key", "assign"):
            parser.take()
            left = parser.bits(netlist)
            parser.take("mark", "=")
            right = parser.bits(netlist)
            parser.take("mark", ";")
            if len(left) != len(right):
                raise CheckError(f"{path}: assign of {len(right)} bits to {len(left)}")
            netlist.aliases.extend(zip(left, right))
            continue
        if kind == "id":
            master = parser.take()[1]
            if parser.peek() == ("mark", "#"):
                parser.take()
                parser.take("mark", "(")
                depth = 1
                while depth:
                    mark = parser.take()
                    depth += {("mark", "("): 1, ("mark", ")"): -1}.get(mark, 0)
            name = parser.take("id")[1]
            parser.take("mark", "(")
            pins = {}
            while parser.peek() != ("mark", ")"):
                parser.take("mark", ".")
                pin = parser.take("id")[1]
                parser.take("mark", "(")
                pins[pin] = [] if parser.peek() == ("mark", ")") else parser.bits(netlist)
                parser.take("mark", ")")
                if parser.peek() == ("mark", ","):
                    parser.take()
            parser.take("mark", ")")
            parser.take("mark", ";")
            if name in netlist.instances:
                raise CheckError(f"{path}: instance {name} twice")
            netlist.instances[name] = (master, pins)
            continue
        raise CheckError(f"{path}: cannot parse '{value}' near token {parser.position}")

    if parser.peek()[0] != "end":
        raise CheckError(f"{path}: a flat netlist has one module, found more after {netlist.module}")
    return netlist


# Connectivity

class Graph:
    """Drivers and loads of every net, with assigned nets merged."""

    def __init__(self, netlist, cells):
        self.parent = {}
        for left, right in netlist.aliases:
            self.union(left, right)
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.input_pins = {}
        for name in netlist.inputs:
            self.drivers[self.find(name)].append(("port", name))
        for value in CONSTANT_BITS.values():
            self.drivers[value].append(("constant", value))
        for name in netlist.outputs:
            self.loads[self.find(name)].append(("port", name))
        missing = set()
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            if cell is None:
                # Fillers and taps have no Liberty model and no connections
                if any(pins.values()):
                    missing.add(master)
                continue
            inputs = []
            for pin, nets in pins.items():
                direction = cell.directions.get(pin)
                if direction is None:
                    raise CheckError(f"{name} ({master}) has no pin {pin} in Liberty")
                for net in nets:
                    net = self.find(net)
                    if direction == "output":
                        self.drivers[net].append((name, pin))
                    elif direction == "input":
                        self.loads[net].append((name, pin))
                        inputs.append((pin, net))
                    else:
                        raise CheckError(f"{name} ({master}) pin {pin} is {direction}")
            self.input_pins[name] = inputs
        if missing:
            raise CheckError(f"no Liberty cell for {', '.join(sorted(missing))}")

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def union(self, left, right):
        left, right = self.find(left), self.find(right)
        if left != right:
            # Keep a constant as the root so that it stays a driver
            if left in CONSTANT_BITS.values():
                left, right = right, left
            self.parent[left] = right


def is_tie(master):
    return master.startswith(("TIEHI", "TIELO"))


def is_revision_tie(name, master):
    return is_tie(master) and (name.startswith(WRAPPER) or name == SPARE_TIE)


def cone(netlist, cells, graph, register):
    master, _ = netlist.instances[register]
    cell = cells[master]
    start = [net for pin, net in graph.input_pins[register] if pin in cell.state_inputs]
    if not start:
        raise CheckError(f"{register} ({master}) has no next-state input")
    seen_nets = set()
    members = set()
    logic = 0
    ties = []
    problems = []
    queue = list(start)
    while queue:
        net = queue.pop()
        if net in seen_nets:
            continue
        seen_nets.add(net)
        drivers = graph.drivers.get(net, [])
        if not drivers:
            problems.append(f"net {net} has no driver")
            continue
        if len(drivers) > 1:
            problems.append(f"net {net} has {len(drivers)} drivers")
        for driver, _ in drivers:
            if driver in ("port", "constant") or driver in members:
                continue
            members.add(driver)
            driver_master = netlist.instances[driver][0]
            if cells[driver_master].stops_cone():
                continue
            logic += 1
            if is_tie(driver_master):
                ties.append(driver)
            queue.extend(net for _, net in graph.input_pins[driver])
    return ties, problems, logic


def find_register(netlist, cells, bit):
    suffix = HOLD_REGISTER.format(bit=bit)
    found = [name for name, (master, _) in netlist.instances.items()
             if (name == suffix or name.endswith("." + suffix))
             and master in cells and cells[master].sequential]
    if len(found) != 1:
        raise CheckError(f"{len(found)} registers named *{suffix}, expected one")
    return found[0]


def check(netlist, cells, expect):
    graph = Graph(netlist, cells)
    revision_ties = {name: master for name, (master, _) in netlist.instances.items()
                     if is_revision_tie(name, master)}
    print(f"metal_revision: {netlist.module}, {len(netlist.instances)} instances, "
          f"{len(revision_ties)} metal revision tie cells")
    for name in sorted(revision_ties):
        outputs = [net for pin, nets in netlist.instances[name][1].items() for net in nets]
        loads = sum(len(graph.loads.get(graph.find(net), [])) for net in outputs)
        print(f"  {name:48s} {revision_ties[name]:22s} {loads} loads")
    errors = []
    if not revision_ties:
        errors.append(f"no tie cell under {WRAPPER.rstrip('.')} or named {SPARE_TIE}")
    users = collections.defaultdict(list)
    value = 0
    rows = []
    for bit in FIELD_BITS:
        register = find_register(netlist, cells, bit)
        ties, problems, size = cone(netlist, cells, graph, register)
        errors += [f"bit {bit}: {problem}" for problem in problems]
        chosen = [tie for tie in ties if tie in revision_ties]
        others = sorted(set(ties) - set(chosen))
        for tie in chosen:
            users[tie].append(bit)
        if len(chosen) != 1:
            errors.append(f"bit {bit}: {len(chosen)} metal revision tie cells in the cone of {register}"
                          + (f" ({', '.join(sorted(chosen))})" if chosen else ""))
            rows.append((bit, register, size, "-", "-", others))
            continue
        tie = chosen[0]
        master = revision_ties[tie]
        level = 1 if master.startswith("TIEHI") else 0
        value |= level << (bit - FIELD_BITS.start)
        for nets in netlist.instances[tie][1].values():
            for net in nets:
                drivers = graph.drivers.get(graph.find(net), [])
                if len(drivers) != 1:
                    names = ", ".join(driver for driver, _ in drivers)
                    errors.append(f"bit {bit}: net {net} of {tie} has {len(drivers)} drivers ({names})")
        rows.append((bit, register, size, tie, str(level), others))

    for tie, bits in users.items():
        if len(bits) > 1:
            errors.append(f"{tie} is in the cones of bits {', '.join(map(str, bits))}")

    print(f"  {'bit':>3s}  {'register':24s} {'cone':>5s}  {'tie cell':48s} value")
    for bit, register, size, tie, level, others in rows:
        print(f"  {bit:3d}  {register:24s} {size:5d}  {tie:48s} {level}")
        if others:
            print(f"       other tie cells in the cone: {', '.join(others)}")
    for error in errors:
        print(f"  error: {error}")
    if errors:
        raise CheckError(f"{len(errors)} error{'s' if len(errors) > 1 else ''} in the metal revision field")
    print(f"metal_revision: field value {value}")
    if expect is not None and value != expect:
        raise CheckError(f"field value {value}, expected {expect}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist", help="flat Verilog netlist (1_synth.v or 6_final.v)")
    parser.add_argument("--expect", type=int, help="required field value")
    parser.add_argument("--liberty", nargs="+",
                        help="Liberty files (default: the kit's TT files and the SRAM's)")
    args = parser.parse_args()

    try:
        netlist = read_netlist(args.netlist)
        cells = {}
        for path in args.liberty or kit_liberty(netlist):
            read_liberty(path, cells)
        check(netlist, cells, args.expect)
    except CheckError as error:
        fail(error)
    print("metal_revision: PASS")


if __name__ == "__main__":
    main()
