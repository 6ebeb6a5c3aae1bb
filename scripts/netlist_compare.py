#!/usr/bin/env python3
"""Compare gate netlists by random simulation between shared cut points."""

import argparse
import gzip
import json
import os
import random
import re
import sys
import time
import traceback
from itertools import combinations


class CompareError(Exception):
    pass


class UnsupportedCell(CompareError):
    pass


SCAN_ENABLE_PINS = ("SE",)

KIT_GROUPS = (
    "AO_{vt}VT_SS_nldm_211120.lib.gz",
    "INVBUF_{vt}VT_SS_nldm_220122.lib.gz",
    "OA_{vt}VT_SS_nldm_211120.lib.gz",
    "SIMPLE_{vt}VT_SS_nldm_211120.lib.gz",
    "SEQ_{vt}VT_SS_nldm_220123.lib",
)


def kit_liberty_files():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CompareError("FLOW_HOME is not set and no --liberty was given")
    lib_dir = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    files = []
    for vt in ("L", "R", "SL"):
        for group in KIT_GROUPS:
            files.append(os.path.join(lib_dir, "asap7sc7p5t_" + group.format(vt=vt)))
    files.append(os.path.join(lib_dir, "fakeram_256x128.lib"))
    return files


# Boolean expressions

EXPRESSION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][A-Za-z0-9_\[\]]*)|([01])\b|(.))")


class Expression:
    """Liberty function, parsed to a tree of tuples."""

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        stripped = text.rstrip()
        while position < len(stripped):
            match = EXPRESSION_TOKEN.match(stripped, position)
            name, constant, symbol = match.groups()
            if name is not None:
                self.tokens.append(("name", name))
            elif constant is not None:
                self.tokens.append(("const", int(constant)))
            elif symbol in "!'*&+|^()":
                self.tokens.append(("op", symbol))
            else:
                raise CompareError("cannot parse function %r: unexpected %r" % (text, symbol))
            position = match.end()
        self.position = 0
        if not self.tokens:
            raise CompareError("empty function %r" % text)
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CompareError("cannot parse function %r: trailing %r" % (text, self.tokens[self.position][1]))

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return (None, None)

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    # Precedence from loose to tight: or, and, xor, not
    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in (("op", "+"), ("op", "|")):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or",) + tuple(terms)

    def parse_and(self):
        terms = [self.parse_xor()]
        while True:
            kind, value = self.peek()
            if (kind, value) in (("op", "*"), ("op", "&")):
                self.take()
            elif kind in ("name", "const") or (kind, value) in (("op", "("), ("op", "!")):
                pass
            else:
                break
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else ("and",) + tuple(terms)

    def parse_xor(self):
        terms = [self.parse_not()]
        while self.peek() == ("op", "^"):
            self.take()
            terms.append(self.parse_not())
        return terms[0] if len(terms) == 1 else ("xor",) + tuple(terms)

    def parse_not(self):
        kind, value = self.take()
        if (kind, value) == ("op", "!"):
            node = ("not", self.parse_not())
        elif (kind, value) == ("op", "("):
            node = self.parse_or()
            if self.take() != ("op", ")"):
                raise CompareError("cannot parse function %r: missing )" % self.text)
        elif kind == "name":
            node = ("var", value)
        elif kind == "const":
            node = ("const", value)
        else:
            raise CompareError("cannot parse function %r: unexpected %r" % (self.text, value))
        while self.peek() == ("op", "'"):
            self.take()
            node = ("not", node)
        return node

    def names(self):
        return tree_names(self.tree)


def tree_names(node):
    if node[0] == "var":
        return {node[1]}
    if node[0] == "const":
        return set()
    result = set()
    for child in node[1:]:
        result |= tree_names(child)
    return result


def python_source(node, rename):
    kind = node[0]
    if kind == "var":
        return rename[node[1]]
    if kind == "const":
        return "MASK" if node[1] else "0"
    if kind == "not":
        return "(MASK ^ %s)" % python_source(node[1], rename)
    joiner = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + joiner.join(python_source(child, rename) for child in node[1:]) + ")"


def compile_function(tree, arguments, mask, substitute=None):
    """Python function of the argument signatures."""
    if substitute:
        tree = substitute_tree(tree, substitute)
    rename = {name: "v%d" % index for index, name in enumerate(arguments)}
    body = python_source(tree, rename)
    code = "lambda %s: %s" % (", ".join(rename[name] for name in arguments), body)
    return eval(code, {"MASK": mask})


def substitute_tree(node, substitute):
    if node[0] == "var" and node[1] in substitute:
        return substitute[node[1]]
    if node[0] in ("var", "const"):
        return node
    return (node[0],) + tuple(substitute_tree(child, substitute) for child in node[1:])


# Cell library

class CellType:
    """Function of one cell: combinational, flop, latch, clock gate or macro."""

    def __init__(self, name):
        self.name = name
        self.kind = None
        self.inputs = []
        self.outputs = []
        self.bus_order = {}
        self.functions = {}
        self.state_names = None
        self.inverted_state = False
        self.next_state = None
        self.clock = None

    def pin_bits(self, pin):
        if pin in self.bus_order:
            return self.bus_order[pin]
        if pin in self.inputs or pin in self.outputs:
            return [pin]
        raise CompareError("cell %s has no pin %s" % (self.name, pin))


LIBERTY_GROUP = re.compile(r"^(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
LIBERTY_ATTRIBUTE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?\s*$")
LIBERTY_KEEP = {"library", "cell", "pin", "bus", "type", "ff", "latch", "statetable"}


def read_liberty(path, cells):
    if not os.path.isfile(path):
        raise CompareError("missing Liberty file %s" % path)
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    types = {}
    cell = None
    group = None
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                if opens > 1:
                    raise CompareError("%s:%d: unparsed line" % (path, number))
                match = LIBERTY_GROUP.match(line.strip())
                if not match:
                    raise CompareError("%s:%d: unparsed group" % (path, number))
                kind, name = match.group(1), match.group(2).strip().strip('"')
                parent = stack[-1][0] if stack else None
                record = None
                if kind == "cell" and parent == "library":
                    cell = {"name": name, "path": path, "pins": {}, "buses": {}, "ff": [], "latch": [], "statetable": False, "attributes": {}}
                    if name in cells:
                        raise CompareError("%s:%d: cell %s defined twice" % (path, number, name))
                    cells[name] = cell
                    record = cell["attributes"]
                elif kind == "type" and parent == "library":
                    record = types.setdefault(name, {})
                elif kind == "bus" and parent == "cell":
                    record = cell["buses"].setdefault(name, {})
                elif kind == "pin" and parent == "cell":
                    record = cell["pins"].setdefault(name, {})
                elif kind == "pin" and parent == "bus":
                    bus_name = stack[-1][1]
                    record = cell["buses"][bus_name].setdefault("pins", {}).setdefault(name, {})
                elif kind in ("ff", "latch") and parent == "cell":
                    record = {"names": [part.strip().strip('"') for part in name.split(",")]}
                    cell[kind].append(record)
                elif kind == "statetable" and parent == "cell":
                    cell["statetable"] = True
                stack.append((kind if kind in LIBERTY_KEEP else "other", name, record))
                group = record
            elif stack and group is not None and ":" in line:
                match = LIBERTY_ATTRIBUTE.match(line.strip())
                if match:
                    group[match.group(1)] = match.group(2).strip().strip('"')
            for _ in range(closes):
                if not stack:
                    raise CompareError("%s:%d: unbalanced }" % (path, number))
                stack.pop()
                group = stack[-1][2] if stack else None
    if stack:
        raise CompareError("%s: unterminated group %s" % (path, stack[-1][1]))
    for cell in cells.values():
        if "types" not in cell:
            cell["types"] = types


def bus_bits(cell, bus_name, bus):
    bus_type = bus.get("bus_type")
    if bus_type is None or bus_type not in cell["types"]:
        raise CompareError("cell %s bus %s: unknown bus_type %s" % (cell["name"], bus_name, bus_type))
    definition = cell["types"][bus_type]
    try:
        first = int(definition["bit_from"])
        last = int(definition["bit_to"])
    except (KeyError, ValueError):
        raise CompareError("bus type %s has no bit range" % bus_type)
    step = -1 if first >= last else 1
    return ["%s[%d]" % (bus_name, index) for index in range(first, last + step, step)]


def build_cell_type(raw):
    cell = CellType(raw["name"])
    pins = {}
    for name, attributes in raw["pins"].items():
        pins[name] = attributes
    for bus_name, bus in raw["buses"].items():
        bits = bus_bits(raw, bus_name, bus)
        cell.bus_order[bus_name] = bits
        for bit in bits:
            pins[bit] = {"direction": bus.get("direction"), "function": bus.get("function")}
    for name, attributes in pins.items():
        direction = attributes.get("direction")
        if "three_state" in attributes:
            raise UnsupportedCell("cell %s pin %s: three-state outputs are not supported" % (cell.name, name))
        if direction == "input":
            cell.inputs.append(name)
        elif direction == "output":
            cell.outputs.append(name)
        elif direction == "internal":
            continue
        else:
            raise CompareError("cell %s pin %s: unsupported direction %s" % (cell.name, name, direction))

    if raw["ff"] or raw["latch"]:
        groups = raw["ff"] + raw["latch"]
        if len(groups) != 1:
            raise CompareError("cell %s: more than one state group" % cell.name)
        group = groups[0]
        for control in ("clear", "preset"):
            if control in group:
                raise UnsupportedCell("cell %s: asynchronous %s is not supported" % (cell.name, control))
        if len(group["names"]) != 2:
            raise CompareError("cell %s: state group needs two variables" % cell.name)
        state, state_inverse = group["names"]
        cell.state_names = (state, state_inverse)
        if raw["ff"]:
            cell.kind = "flop"
            next_text, clock_text = group.get("next_state"), group.get("clocked_on")
        else:
            cell.kind = "latch"
            next_text, clock_text = group.get("data_in"), group.get("enable")
        if not next_text or not clock_text:
            raise CompareError("cell %s: state group without next state or clock" % cell.name)
        cell.next_state = Expression(next_text)
        cell.clock = Expression(clock_text)
        polarity = None
        for name in cell.outputs:
            text = pins[name].get("function")
            if text is None:
                raise CompareError("cell %s pin %s: output without function" % (cell.name, name))
            expression = Expression(text)
            cell.functions[name] = expression
            if expression.names() - {state, state_inverse}:
                raise CompareError("cell %s pin %s: output depends on pins" % (cell.name, name))
            positive = expression.tree in (("var", state), ("not", ("var", state_inverse)))
            negative = expression.tree in (("var", state_inverse), ("not", ("var", state)))
            if name == "Q" and (positive or negative):
                polarity = negative
            elif name == "QN" and (positive or negative):
                polarity = positive
        if polarity is None:
            raise CompareError("cell %s: no output named Q or QN shows the state's sense" % cell.name)
        cell.inverted_state = polarity
    elif raw["statetable"] or "clock_gating_integrated_cell" in raw["attributes"]:
        cell.kind = "gate"
        for name in cell.outputs:
            text = pins[name].get("state_function") or pins[name].get("function")
            if text is None:
                raise CompareError("cell %s pin %s: clock gate output without function" % (cell.name, name))
            Expression(text)
    else:
        with_function = [name for name in cell.outputs if pins[name].get("function")]
        if not cell.outputs and not cell.inputs:
            cell.kind = "empty"
        elif not with_function:
            cell.kind = "macro"
        elif len(with_function) != len(cell.outputs):
            raise CompareError("cell %s: some outputs have no function" % cell.name)
        else:
            cell.kind = "comb"
            for name in cell.outputs:
                expression = Expression(pins[name]["function"])
                unknown = expression.names() - set(cell.inputs)
                if unknown:
                    raise CompareError("cell %s pin %s: function names unknown pins %s" % (cell.name, name, sorted(unknown)))
                cell.functions[name] = expression
    return cell


# Yosys internal gates

YOSYS_GATES = {
    "$_BUF_": ("A", "A"),
    "$_NOT_": ("A", "!A"),
    "$_AND_": ("A B", "A * B"),
    "$_NAND_": ("A B", "!(A * B)"),
    "$_OR_": ("A B", "A + B"),
    "$_NOR_": ("A B", "!(A + B)"),
    "$_XOR_": ("A B", "A ^ B"),
    "$_XNOR_": ("A B", "!(A ^ B)"),
    "$_ANDNOT_": ("A B", "A * !B"),
    "$_ORNOT_": ("A B", "A + !B"),
    "$_MUX_": ("A B S", "(A * !S) + (B * S)"),
    "$_NMUX_": ("A B S", "!((A * !S) + (B * S))"),
    "$_AOI3_": ("A B C", "!((A * B) + C)"),
    "$_OAI3_": ("A B C", "!((A + B) * C)"),
    "$_AOI4_": ("A B C D", "!((A * B) + (C * D))"),
    "$_OAI4_": ("A B C D", "!((A + B) * (C + D))"),
    "$_MUX4_": ("A B C D S T", "(!T * !S * A) + (!T * S * B) + (T * !S * C) + (T * S * D)"),
}


def yosys_cell_type(name):
    if name in YOSYS_GATES:
        pins, text = YOSYS_GATES[name]
        cell = CellType(name)
        cell.kind = "comb"
        cell.inputs = pins.split()
        cell.outputs = ["Y"]
        cell.functions["Y"] = Expression(text)
        return cell

    def level(pin, letter):
        return pin if letter == "P" else "!" + pin

    match = re.fullmatch(r"\$_DFF_([NP])_", name)
    if match:
        clock, pins, next_text = match.group(1), "C D", "D"
    if not match:
        match = re.fullmatch(r"\$_DFFE_([NP])([NP])_", name)
        if match:
            enable = level("E", match.group(2))
            clock, pins = match.group(1), "C D E"
            next_text = "(%s * D) + (!(%s) * IQ)" % (enable, enable)
    if not match:
        match = re.fullmatch(r"\$_SDFF_([NP])([NP])([01])_", name)
        if match:
            reset = level("R", match.group(2))
            clock, pins = match.group(1), "C D R"
            next_text = "(%s * %s) + (!(%s) * D)" % (reset, match.group(3), reset)
    if not match:
        match = re.fullmatch(r"\$_SDFFE_([NP])([NP])([01])([NP])_", name)
        if match:
            reset, enable = level("R", match.group(2)), level("E", match.group(4))
            clock, pins = match.group(1), "C D E R"
            next_text = "(%s * %s) + (!(%s) * ((%s * D) + (!(%s) * IQ)))" % (reset, match.group(3), reset, enable, enable)
    if not match:
        match = re.fullmatch(r"\$_SDFFCE_([NP])([NP])([01])([NP])_", name)
        if match:
            reset, enable = level("R", match.group(2)), level("E", match.group(4))
            clock, pins = match.group(1), "C D E R"
            next_text = "(%s * ((%s * %s) + (!(%s) * D))) + (!(%s) * IQ)" % (enable, reset, match.group(3), reset, enable)
    if not match:
        return None
    cell = CellType(name)
    cell.kind = "flop"
    cell.inputs = pins.split()
    cell.outputs = ["Q"]
    cell.state_names = ("IQ", "IQN")
    cell.functions["Q"] = Expression("IQ")
    cell.next_state = Expression(next_text)
    cell.clock = Expression(level("C", clock))
    return cell


class Library:
    def __init__(self, paths):
        self.raw = {}
        for path in paths:
            read_liberty(path, self.raw)
        self.cells = {}
        self.unsupported = {}
        # Every function of the kit is parsed, used or not, so a bad one fails at once
        for name, raw in self.raw.items():
            try:
                self.cells[name] = build_cell_type(raw)
            except UnsupportedCell as error:
                self.unsupported[name] = error
            except CompareError as error:
                raise CompareError("%s: cell %s: %s" % (raw["path"], name, error))

    def lookup(self, name):
        if name in self.unsupported:
            raise self.unsupported[name]
        if name in self.cells:
            return self.cells[name]
        cell = yosys_cell_type(name) if name.startswith("$") else None
        if cell is None:
            return None
        self.cells[name] = cell
        return cell


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\$[A-Za-z0-9_$]+|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+"
    r"|//[^\n]*|/\*.*?\*/|\S", re.S)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


class VerilogParser:
    def __init__(self, path):
        if not os.path.isfile(path):
            raise CompareError("missing netlist %s" % path)
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.tokens = [token for token in VERILOG_TOKEN.findall(self.text) if not token.startswith(("//", "/*"))]
        self.position = 0

    def fail(self, message):
        line = self.line_of(self.position)
        near = " ".join(self.tokens[max(0, self.position - 3):self.position + 3])
        raise CompareError("%s:%s: %s (near: %s)" % (self.path, line, message, near))

    def line_of(self, index):
        count = 0
        for match in VERILOG_TOKEN.finditer(self.text):
            if match.group(0).startswith(("//", "/*")):
                continue
            if count == index:
                return self.text.count("\n", 0, match.start()) + 1
            count += 1
        return "end"

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            self.fail("unexpected end of file")
        if expected is not None and token != expected:
            self.fail("expected %r, found %r" % (expected, token))
        self.position += 1
        return token

    def identifier(self):
        token = self.take()
        if token.startswith("\\"):
            return token[1:]
        if re.fullmatch(r"[A-Za-z_$][A-Za-z0-9_$]*", token):
            return token
        self.fail("expected a name, found %r" % token)

    def number(self):
        token = self.take()
        if not token.isdigit():
            self.fail("expected a number, found %r" % token)
        return int(token)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            if self.take() != "module":
                self.position -= 1
                self.fail("expected module")
            module = self.parse_module()
            if module.name in modules:
                self.fail("module %s defined twice" % module.name)
            modules[module.name] = module
        return modules

    def parse_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return (high, low)

    def parse_module(self):
        module = Module(self.identifier())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.identifier())
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            if token == "endmodule":
                self.take()
                return module
            if token in ("input", "output", "inout", "wire", "reg"):
                self.take()
                if token == "inout":
                    self.fail("inout ports are not supported")
                bits = self.parse_range()
                while True:
                    name = self.identifier()
                    previous = module.ranges.get(name, "new")
                    if previous != "new" and previous != bits:
                        self.fail("net %s declared with two widths" % name)
                    module.ranges[name] = bits
                    if token in ("input", "output"):
                        module.directions[name] = token
                    if self.peek() == ",":
                        self.take(",")
                        continue
                    break
                self.take(";")
            elif token == "assign":
                self.take()
                left = self.parse_signal(module)
                self.take("=")
                right = self.parse_signal(module)
                self.take(";")
                if len(left) != len(right):
                    self.fail("assign of %d bits from %d bits" % (len(left), len(right)))
                module.assigns.extend(zip(left, right))
            elif token is not None and (token.startswith("\\") or re.fullmatch(r"[A-Za-z_$][A-Za-z0-9_$]*", token)) \
                    and token not in ("parameter", "localparam", "defparam", "always", "initial", "generate", "supply0", "supply1", "tri"):
                self.parse_instance(module)
            else:
                self.fail("unsupported statement %r" % token)

    def parse_instance(self, module):
        cell_type = self.identifier()
        if self.peek() == "#":
            self.fail("parameterized instances are not supported")
        name = self.identifier()
        self.take("(")
        connections = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail("only named port connections are supported")
            self.take(".")
            pin = self.identifier()
            self.take("(")
            signal = [] if self.peek() == ")" else self.parse_signal(module)
            self.take(")")
            if pin in connections:
                self.fail("pin %s of %s connected twice" % (pin, name))
            connections[pin] = signal
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((name, cell_type, connections))

    def parse_signal(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            if self.peek().isdigit() and self.tokens[self.position + 1] == "{":
                count = self.number()
                inner = self.parse_signal(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.parse_signal(module))
                if self.peek() == ",":
                    self.take(",")
                    continue
                break
            self.take("}")
            return bits
        if "'" in token:
            self.take()
            return self.constant_bits(token)
        if token.isdigit():
            self.fail("unsized constant %s" % token)
        name = self.identifier()
        if name not in module.ranges:
            self.fail("undeclared net %s" % name)
        declared = module.ranges[name]
        if self.peek() == "[":
            self.take("[")
            high = self.number()
            low = high
            if self.peek() == ":":
                self.take(":")
                low = self.number()
            self.take("]")
            if declared is None:
                self.fail("bit select on scalar %s" % name)
            top, bottom = max(declared), min(declared)
            if not (bottom <= high <= top and bottom <= low <= top):
                self.fail("select [%d:%d] outside %s" % (high, low, name))
        elif declared is None:
            return [("net", name)]
        else:
            high, low = declared
        step = -1 if high >= low else 1
        return [("net", "%s[%d]" % (name, index)) for index in range(high, low + step, step)]

    def constant_bits(self, token):
        size_text, value_text = token.split("'")
        size = int(size_text)
        base = value_text.lstrip("sS")[0].lower()
        digits = value_text.lstrip("sS")[1:].replace("_", "").lower()
        if base == "b":
            bits = list(digits)
        elif base in "oh":
            width = 3 if base == "o" else 4
            bits = []
            for digit in digits:
                if digit in "xz?":
                    bits.extend([digit] * width)
                else:
                    bits.extend(format(int(digit, 16 if base == "h" else 8), "0%db" % width))
        else:
            if not digits.isdigit():
                self.fail("constant %s" % token)
            bits = list(format(int(digits), "b"))
        pad = "0" if bits and bits[0] in "01" else bits[0] if bits else "0"
        bits = [pad] * max(0, size - len(bits)) + bits[-size:]
        result = []
        for bit in bits:
            result.append(("const", 1) if bit == "1" else ("const", 0) if bit == "0" else ("undefined", token))
        return result


# Elaborated netlist

class Netlist:
    """One flat module bound to the cell library, ready to simulate."""

    def __init__(self, path, library, top=None):
        started = time.time()
        self.path = path
        modules = VerilogParser(path).parse()
        self.module = self.pick_top(modules, top)
        self.library = library
        self.net_index = {}
        self.net_names = []
        self.driver = []
        self.cut_points = {}
        self.port_inputs = []
        self.port_outputs = []
        self.state_elements = {}
        self.operations = []
        self.empty_instances = {}
        self.instance_types = {}
        self.state_outputs = {}
        self.bind()
        self.order_operations()
        self.parse_seconds = time.time() - started

    def pick_top(self, modules, top):
        if top:
            if top not in modules:
                raise CompareError("%s: no module %s" % (self.path, top))
            return modules[top]
        instantiated = {cell for module in modules.values() for _, cell, _ in module.instances}
        tops = [name for name in modules if name not in instantiated]
        if len(tops) != 1:
            raise CompareError("%s: cannot tell the top module among %s" % (self.path, sorted(tops)))
        for module in modules.values():
            for name, cell, _ in module.instances:
                if cell in modules:
                    raise CompareError("%s: hierarchical instance %s of %s" % (self.path, name, cell))
        return modules[tops[0]]

    def net(self, reference):
        kind, value = reference
        if kind == "const":
            return ("const", value)
        if kind == "undefined":
            return ("undefined", value)
        if value not in self.net_index:
            self.net_index[value] = len(self.net_names)
            self.net_names.append(value)
            self.driver.append(None)
        return ("net", self.net_index[value])

    def drive(self, reference, source):
        kind, index = self.net(reference)
        if kind != "net":
            raise CompareError("%s: an output drives constant %s" % (self.path, reference[1]))
        if self.driver[index] is not None:
            raise CompareError("%s: net %s has two drivers (%s, %s)" % (self.path, self.net_names[index], self.driver[index], source))
        self.driver[index] = source

    def add_cut_point(self, name, reference):
        if name in self.cut_points:
            raise CompareError("%s: cut point %s named twice" % (self.path, name))
        self.cut_points[name] = len(self.cut_points)
        self.drive(reference, ("cut", name))

    def bind(self):
        module = self.module

        # A bit of a bus and an escaped scalar of the same spelling would share one net
        for name, declared in module.ranges.items():
            match = WORD_NAME.match(name)
            bus = module.ranges.get(match.group(1)) if match and declared is None else None
            if bus is not None:
                high, low = bus
                if min(high, low) <= int(match.group(2)) <= max(high, low):
                    raise CompareError("%s: net %s is both a scalar and a bus bit" % (self.path, name))

        for name in module.ports:
            direction = module.directions.get(name)
            if direction is None:
                raise CompareError("%s: port %s has no direction" % (self.path, name))
            declared = module.ranges[name]
            if declared is None:
                bits = [name]
            else:
                high, low = declared
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, index) for index in range(high, low + step, step)]
            for bit in bits:
                if direction == "input":
                    self.port_inputs.append(bit)
                    self.add_cut_point(bit, ("net", bit))
                else:
                    self.port_outputs.append(bit)
                    self.net(("net", bit))

        for left, right in module.assigns:
            if right[0] == "net":
                self.drive(left, ("alias", self.net(right)[1]))
            elif right[0] == "const":
                self.drive(left, ("const", right[1]))
            else:
                self.drive(left, ("undefined", "assign"))

        for name, cell_name, connections in module.instances:
            cell = self.library.lookup(cell_name)
            if cell is None:
                if not any(connections.values()):
                    self.empty_instances[cell_name] = self.empty_instances.get(cell_name, 0) + 1
                    continue
                raise CompareError("%s: instance %s of unknown cell %s" % (self.path, name, cell_name))
            self.instance_types[name] = cell
            if cell.kind == "empty":
                self.empty_instances[cell_name] = self.empty_instances.get(cell_name, 0) + 1
                continue
            pins = {}
            for pin, signal in connections.items():
                bits = cell.pin_bits(pin)
                if signal and len(signal) != len(bits):
                    raise CompareError("%s: %s.%s has %d bits, the cell pin %d" % (self.path, name, pin, len(signal), len(bits)))
                for bit, reference in zip(bits, signal):
                    pins[bit] = reference
            inputs = {}
            for pin in cell.inputs:
                reference = pins.get(pin)
                if reference is None:
                    reference = ("undefined", "%s/%s" % (name, pin))
                inputs[pin] = self.net(reference)
            outputs = {pin: pins[pin] for pin in cell.outputs if pin in pins}
            self.bind_instance(name, cell, inputs, outputs)

    def bind_instance(self, name, cell, inputs, outputs):
        if cell.kind == "comb":
            for pin, reference in outputs.items():
                self.drive(reference, ("pin", name, pin))
                self.operations.append((name, cell, pin, self.net(reference)[1], inputs))
        elif cell.kind in ("flop", "latch"):
            if name in self.cut_points:
                raise CompareError("%s: cut point %s named twice" % (self.path, name))
            self.cut_points[name] = len(self.cut_points)
            self.state_elements[name] = (cell, inputs)
            self.state_outputs[name] = [self.net(reference)[1] for reference in outputs.values() if reference[0] == "net"]
            for pin, reference in outputs.items():
                self.drive(reference, ("pin", name, pin))
                self.operations.append((name, cell, pin, self.net(reference)[1], {"@state": ("cut", name)}))
        elif cell.kind in ("gate", "macro"):
            self.state_elements[name] = (cell, inputs)
            for pin, reference in outputs.items():
                self.add_cut_point("%s/%s" % (name, pin), reference)
        else:
            raise CompareError("cell %s of kind %s" % (cell.name, cell.kind))

    def wire_names(self, name):
        """Names of the nets that a state element drives, directly or through assigns."""
        if not hasattr(self, "aliases"):
            self.aliases = {}
            for index in range(len(self.net_names)):
                self.aliases.setdefault(self.resolve(index), []).append(self.net_names[index])
        result = []
        for index in self.state_outputs.get(name, []):
            result.extend(self.aliases.get(self.resolve(index), []))
        return result

    def rename_state(self, old, new):
        if new in self.cut_points:
            raise CompareError("%s: cannot rename %s to %s, which exists" % (self.path, old, new))
        self.cut_points[new] = self.cut_points.pop(old)
        self.state_elements[new] = self.state_elements.pop(old)
        self.state_outputs[new] = self.state_outputs.pop(old, [])
        self.instance_types[new] = self.instance_types.pop(old)
        self.operations = [(new if name == old else name,) + operation[1:]
                           for operation in self.operations for name in [operation[0]]]
        for index, source in enumerate(self.driver):
            if source is not None and source[0] == "pin" and source[1] == old:
                self.driver[index] = ("pin", new) + source[2:]

    def resolve(self, index):
        """The net that an assign chain ends on."""
        steps = 0
        while True:
            source = self.driver[index]
            if source is None or source[0] != "alias":
                return index
            steps += 1
            if steps > len(self.driver):
                raise CompareError("%s: assign loop at %s" % (self.path, self.net_names[index]))
            index = source[1]

    def order_operations(self):
        producer = {}
        for position, operation in enumerate(self.operations):
            producer[operation[3]] = position
        waiting = [0] * len(self.operations)
        users = [[] for _ in self.operations]
        for position, (_, _, _, _, inputs) in enumerate(self.operations):
            for source in inputs.values():
                if source[0] != "net":
                    continue
                origin = self.resolve(source[1])
                if origin in producer:
                    waiting[position] += 1
                    users[producer[origin]].append(position)
        ready = [position for position, count in enumerate(waiting) if count == 0]
        order = []
        while ready:
            position = ready.pop()
            order.append(position)
            for user in users[position]:
                waiting[user] -= 1
                if waiting[user] == 0:
                    ready.append(user)
        if len(order) != len(self.operations):
            stuck = [self.operations[position][0] for position, count in enumerate(waiting) if count][:5]
            raise CompareError("%s: combinational loop through %s" % (self.path, ", ".join(stuck)))
        self.operations = [self.operations[position] for position in order]


# Patterns

WORD_NAME = re.compile(r"^(.*)\[(\d+)\]$")


def word_of(name):
    base = name[:-4] if name.endswith("_reg") else name
    match = WORD_NAME.match(base)
    if match:
        return match.group(1), int(match.group(2))
    return base, 0


class Patterns:
    """Cut-point values drawn in blocks of different densities and word modes."""

    def __init__(self, names, count, seed):
        if count < 256 or count % 64:
            raise CompareError("pattern count must be a multiple of 64, at least 256")
        self.count = count
        self.mask = (1 << count) - 1
        self.random = random.Random(seed)
        self.values = {name: 0 for name in names}
        words = {}
        for name in sorted(names):
            word, bit = word_of(name)
            words.setdefault(word, []).append((bit, name))
        self.words = words

        # Pattern 0 holds every cut point at 0, pattern 1 at 1
        for name in self.values:
            self.values[name] |= 2
        remaining = count - 2
        share = remaining // 16
        layout = [
            ("uniform", share),
            ("density", 2 * share),
            ("word_density", 3 * share),
            ("word_fill", 2 * share),
            ("word_fill_flips", 2 * share),
            ("equal_words", 3 * share),
            ("small_values", remaining - 13 * share),
        ]
        self.blocks = []
        start = 2
        for kind, length in layout:
            getattr(self, kind)(start, length)
            self.blocks.append((kind, start, length))
            start += length

    def bits(self, length, density_log):
        """Random bits of density 2**-density_log, or 1 - 2**density_log when negative."""
        value = (1 << length) - 1
        for _ in range(abs(density_log)):
            value &= self.random.getrandbits(length)
        return value if density_log >= 0 else ((1 << length) - 1) ^ value

    def choices(self, length, modes):
        """Disjoint masks, one a mode, that split the block at random."""
        select = [self.random.getrandbits(length) for _ in range(modes.bit_length() - 1)]
        full = (1 << length) - 1
        masks = []
        for mode in range(modes):
            mask = full
            for position, value in enumerate(select):
                mask &= value if (mode >> position) & 1 else full ^ value
            masks.append(mask)
        return masks

    def append(self, assignments):
        """Directed patterns after the random ones; a cut point that an assignment leaves open is uniform."""
        length = -(-len(assignments) // 64) * 64
        if not length:
            return 0
        values = {name: self.random.getrandbits(length) for name in self.values}
        for position, assignment in enumerate(assignments):
            bit = 1 << position
            for name, value in assignment.items():
                values[name] = values[name] | bit if value else values[name] & ~bit
        for name, value in values.items():
            self.values[name] |= value << self.count
        self.blocks.append(("directed", self.count, length))
        self.count += length
        self.mask = (1 << self.count) - 1
        return length

    def place(self, name, value, start):
        self.values[name] |= value << start

    def uniform(self, start, length):
        for name in self.values:
            self.place(name, self.bits(length, 1), start)

    def density(self, start, length):
        # One density for every cut point of a pattern: 1/64, 1/8, 7/8, 63/64
        part = length // 4
        for index, log in enumerate((6, 3, -3, -6)):
            size = part if index < 3 else length - 3 * part
            offset = start + index * part
            for name in self.values:
                self.place(name, self.bits(size, log), offset)

    def word_density(self, start, length):
        # Each word takes its own density in each pattern, from all 0 to all 1
        for members in self.words.values():
            masks = self.choices(length, 8)
            for _, name in members:
                value = 0
                for mask, level in zip(masks, ("zero", 6, 3, 1, 1, -3, -6, "one")):
                    if level == "one":
                        value |= mask
                    elif level != "zero":
                        value |= self.bits(length, level) & mask
                self.place(name, value, start)

    def word_fill(self, start, length):
        # Each word all 0 or all 1, so slices of two words compare equal whatever their bit offsets
        for members in self.words.values():
            fill = self.bits(length, 1)
            for _, name in members:
                self.place(name, fill, start)

    def word_fill_flips(self, start, length):
        # Filled words with a few bits flipped, so one bit can stand out of a wide compare
        for members in self.words.values():
            fill = self.bits(length, 1)
            for _, name in members:
                self.place(name, fill ^ self.bits(length, 6), start)

    def equal_words(self, start, length):
        # Words copy a value shared by bit index, so equal-width words often compare equal
        shared = {}
        half = length // 2
        for members in self.words.values():
            copy = self.bits(length, 1)
            for bit, name in members:
                if bit not in shared:
                    shared[bit] = self.bits(half, 1) | (self.bits(length - half, 3) << half)
                own = self.bits(length, 1)
                self.place(name, (shared[bit] & copy) | (own & ~copy & ((1 << length) - 1)), start)

    def small_values(self, start, length):
        # Counters near 0 and near their maximum: low bits random, the rest all 0 or all 1
        for members in self.words.values():
            masks = self.choices(length, 8)
            for bit, name in members:
                value = 0
                for mode, mask in enumerate(masks):
                    low_bits = mode % 4
                    if mode == 7:
                        value |= self.bits(length, 1) & mask
                    elif bit < low_bits:
                        value |= self.bits(length, 1) & mask
                    elif mode >= 4:
                        value |= mask
                self.place(name, value, start)


# Simulation

def truth_columns(count):
    """Mask and input columns of a truth table of count variables, one bit a row."""
    size = 1 << count
    columns = []
    for position in range(count):
        column = 0
        for row in range(size):
            if (row >> position) & 1:
                column |= 1 << row
        columns.append(column)
    return (1 << size) - 1, columns


def depends_on(tree, variables, variable):
    """True when the function changes with the variable, from its truth table."""
    mask, columns = truth_columns(len(variables))
    table = compile_function(tree, variables, mask)(*columns)
    position = variables.index(variable)
    high = (table & columns[position]) >> (1 << position)
    low = table & (mask ^ columns[position])
    return high != low


class StateFunction:
    """Next state or clock of a state cell, in the sense of Q, with scan enable held at 0."""

    def __init__(self, cell, which, mask):
        if which == "next":
            held = {pin: ("const", 0) for pin in SCAN_ENABLE_PINS if pin in cell.inputs}
            tree = substitute_tree(cell.next_state.tree, held)
            if cell.inverted_state:
                tree = ("not", tree)
        else:
            tree = cell.clock.tree
        state, state_inverse = cell.state_names
        stored = ("not", ("var", "@q")) if cell.inverted_state else ("var", "@q")
        tree = substitute_tree(tree, {state: stored, state_inverse: ("not", stored)})
        variables = sorted(tree_names(tree))
        self.pins = [name for name in variables if depends_on(tree, variables, name)]
        unused = {name: ("const", 0) for name in variables if name not in self.pins}
        self.tree = substitute_tree(tree, unused)
        self.function = compile_function(self.tree, self.pins, mask)


class Simulation:
    def __init__(self, netlist, patterns, support_index):
        self.netlist = netlist
        self.patterns = patterns
        mask = patterns.mask
        count = len(netlist.net_names)
        self.value = [None] * count
        self.support = [0] * count
        self.depth = [0] * count
        self.cut_value = {name: patterns.values[name] for name in netlist.cut_points}
        self.cut_support = {name: 1 << support_index[name] for name in netlist.cut_points}
        self.state_functions = {}

        for index in range(count):
            source = netlist.driver[index]
            if source is not None and source[0] == "cut":
                self.value[index] = self.cut_value[source[1]]
                self.support[index] = self.cut_support[source[1]]

        # Flop outputs from the stored state, then the logic in order
        compiled = {}
        for name, cell, pin, output, inputs in netlist.operations:
            key = (cell.name, pin)
            if "@state" in inputs:
                if key not in compiled:
                    state, state_inverse = cell.state_names
                    stored = ("not", ("var", "@q")) if cell.inverted_state else ("var", "@q")
                    compiled[key] = compile_function(cell.functions[pin].tree, ["@q"], mask,
                                                     {state: stored, state_inverse: ("not", stored)})
                self.value[output] = compiled[key](self.cut_value[name])
                self.support[output] = self.cut_support[name]
                continue
            if key not in compiled:
                compiled[key] = compile_function(cell.functions[pin].tree, cell.inputs, mask)
            arguments = []
            support = 0
            depth = 0
            for input_pin in cell.inputs:
                value, pin_support, pin_depth = self.read(inputs[input_pin])
                arguments.append(value)
                support |= pin_support
                if pin_depth > depth:
                    depth = pin_depth
            self.value[output] = compiled[key](*arguments)
            self.support[output] = support
            self.depth[output] = depth + 1

    def read(self, source):
        kind, value = source
        if kind == "const":
            return (self.patterns.mask if value else 0), 0, 0
        if kind == "undefined":
            raise CompareError("%s: undefined value (%s) reaches the logic" % (self.netlist.path, value))
        origin = self.netlist.resolve(value)
        driver = self.netlist.driver[origin]
        if driver is None:
            raise CompareError("%s: net %s has no driver" % (self.netlist.path, self.netlist.net_names[origin]))
        if driver[0] == "const":
            return (self.patterns.mask if driver[1] else 0), 0, 0
        if driver[0] == "undefined":
            raise CompareError("%s: net %s is assigned an undefined value" % (self.netlist.path, self.netlist.net_names[origin]))
        return self.value[origin], self.support[origin], self.depth[origin]

    def state_function(self, cell, which):
        key = (cell.name, which)
        if key not in self.state_functions:
            self.state_functions[key] = StateFunction(cell, which, self.patterns.mask)
        return self.state_functions[key]

    def observations(self, outputs):
        """Signature and support of every input function of each state element."""
        self.functions = {}
        for name, (cell, inputs) in self.netlist.state_elements.items():
            if cell.kind in ("flop", "latch"):
                for which in ("next", "clock"):
                    function = self.state_function(cell, which)
                    sources = {pin: ("state", name) if pin == "@q" else inputs[pin] for pin in function.pins}
                    self.functions[(name, which)] = (function.tree, function.pins, sources)
            else:
                for pin in cell.inputs:
                    self.functions[(name, pin)] = (("var", pin), [pin], {pin: inputs[pin]})
        if outputs:
            for name in self.netlist.port_outputs:
                source = ("net", self.netlist.net_index[name])
                self.functions[("output", name)] = (("var", "y"), ["y"], {"y": source})

        result = {}
        compiled = {}
        for key, (tree, variables, sources) in self.functions.items():
            arguments = []
            support = 0
            for variable in variables:
                source = sources[variable]
                if source[0] == "state":
                    arguments.append(self.cut_value[source[1]])
                    support |= self.cut_support[source[1]]
                else:
                    value, pin_support, _ = self.read(source)
                    arguments.append(value)
                    support |= pin_support
            if len(variables) == 1 and tree == ("var", variables[0]):
                result[key] = (arguments[0], support)
                continue
            function_key = (id(tree), tuple(variables))
            if function_key not in compiled:
                compiled[function_key] = compile_function(tree, variables, self.patterns.mask)
            result[key] = (compiled[function_key](*arguments), support)
        return result


# Directed patterns

class Justifier:
    """Random backtrace from a wanted value to values of the cut points."""

    def __init__(self, netlist, seed, budget):
        self.netlist = netlist
        self.budget = budget
        self.random = random.Random(seed)
        self.producer = {operation[3]: operation for operation in netlist.operations}
        self.cube_cache = {}

    def cubes(self, key, tree, variables, value):
        """Smallest partial assignments of the variables that force the function to the value."""
        cache_key = (key, value)
        if cache_key in self.cube_cache:
            return self.cube_cache[cache_key]
        mask, columns = truth_columns(len(variables))
        table = compile_function(tree, variables, mask)(*columns)
        found = []
        for literals in range(len(variables) + 1):
            for chosen in combinations(range(len(variables)), literals):
                for polarity in range(1 << literals):
                    rows = mask
                    cube = []
                    for index, position in enumerate(chosen):
                        bit = (polarity >> index) & 1
                        rows &= columns[position] if bit else mask ^ columns[position]
                        cube.append((position, bit))
                    if any(set(known) <= set(cube) for known in found):
                        continue
                    selected = table & rows
                    if (value and selected == rows) or (not value and selected == 0):
                        found.append(tuple(cube))
        result = [tuple((variables[position], bit) for position, bit in cube) for cube in found]
        self.cube_cache[cache_key] = result
        return result

    def attempt(self, wanted):
        """Cut-point values that give every (source, value) wanted, or None.

        The search is depth-first over the smallest input sets that force each gate, and gives
        up after a set number of backtracks."""
        netlist = self.netlist
        assignment = {}
        required = {}
        trail = []
        choices = []
        goals = list(wanted)
        backtracks = 0
        while True:
            conflict = False
            while goals and not conflict:
                source, value = goals.pop()
                kind, item = source
                if kind == "const":
                    conflict = item != value
                    continue
                if kind == "undefined":
                    conflict = True
                    continue
                if kind == "state":
                    if item in assignment:
                        conflict = assignment[item] != value
                    else:
                        assignment[item] = value
                        trail.append((assignment, item))
                    continue
                net = netlist.resolve(item)
                if net in required:
                    conflict = required[net] != value
                    continue
                required[net] = value
                trail.append((required, net))
                driver = netlist.driver[net]
                if driver is None or driver[0] == "undefined":
                    conflict = True
                elif driver[0] == "const":
                    conflict = driver[1] != value
                elif driver[0] == "cut":
                    goals.append((("state", driver[1]), value))
                else:
                    name, cell, pin, _, inputs = self.producer[net]
                    if "@state" in inputs:
                        output = self.state_output(cell, pin)
                        if output(0) == output(1):
                            conflict = output(0) != value
                        else:
                            goals.append((("state", name), 1 if output(1) == value else 0))
                        continue
                    options = self.order(self.cubes((cell.name, pin), cell.functions[pin].tree, cell.inputs, value), inputs, required)
                    if not options:
                        conflict = True
                        continue
                    if len(options) > 1:
                        choices.append((len(trail), list(goals), options[1:], inputs))
                    goals.extend((inputs[input_pin], bit) for input_pin, bit in options[0])
            if not conflict:
                return assignment

            # Back to the latest choice that still has an option
            while True:
                if not choices or backtracks >= self.budget:
                    return None
                backtracks += 1
                depth, saved, options, inputs = choices.pop()
                while len(trail) > depth:
                    table, key = trail.pop()
                    del table[key]
                options = [cube for cube in options if self.fits(cube, inputs, required)]
                if options:
                    break
            if len(options) > 1:
                choices.append((depth, list(saved), options[1:], inputs))
            goals = saved + [(inputs[input_pin], bit) for input_pin, bit in options[0]]

    def state_output(self, cell, pin):
        key = (cell.name, pin, "state")
        if key not in self.cube_cache:
            state, state_inverse = cell.state_names
            stored = ("not", ("var", "@q")) if cell.inverted_state else ("var", "@q")
            self.cube_cache[key] = compile_function(cell.functions[pin].tree, ["@q"], 1, {state: stored, state_inverse: ("not", stored)})
        return self.cube_cache[key]

    def fits(self, cube, sources, required):
        for variable, bit in cube:
            source = sources[variable]
            if source[0] == "net":
                known = required.get(self.netlist.resolve(source[1]))
                if known is not None and known != bit:
                    return False
            elif source[0] == "const" and source[1] != bit:
                return False
            elif source[0] == "undefined":
                return False
        return True

    def order(self, options, sources, required):
        """Options that fit what is already required, fewest new requirements first."""
        fitting = []
        for cube in options:
            if not self.fits(cube, sources, required):
                continue
            new = sum(1 for variable, _ in cube
                      if sources[variable][0] != "net" or self.netlist.resolve(sources[variable][1]) not in required)
            fitting.append((new, self.random.random(), cube))
        fitting.sort()
        return [cube for _, _, cube in fitting]

    def function(self, key, tree, variables, sources, value):
        options = self.order(self.cubes(key, tree, variables, value), sources, {})
        if not options:
            return None
        choice = options[0] if len(options) == 1 else self.random.choice(options)
        return self.attempt([(sources[variable], bit) for variable, bit in choice])

    def set_readers(self, functions):
        """Gates and compared functions that read each net, for the walk towards a compared pin."""
        self.readers = {}
        for _, cell, pin, output, inputs in self.netlist.operations:
            if "@state" in inputs:
                continue
            for variable, source in inputs.items():
                if source[0] == "net":
                    self.readers.setdefault(self.netlist.resolve(source[1]), []).append(
                        ((cell.name, pin), cell.functions[pin].tree, cell.inputs, inputs, variable, output))
        for key, (tree, variables, sources) in functions.items():
            for variable in variables:
                source = sources[variable]
                if source[0] == "net":
                    self.readers.setdefault(self.netlist.resolve(source[1]), []).append(
                        (key, tree, variables, sources, variable, None))

    def observe(self, net, value):
        """Cut-point values that set a net to the value and carry it along one random path to a compared pin."""
        wanted = [(("net", net), value)]
        current = net
        while True:
            options = self.readers.get(current)
            if not options:
                return None
            key, tree, variables, sources, variable, output = self.random.choice(options)
            others = [name for name in variables if name != variable]
            difference = ("xor", substitute_tree(tree, {variable: ("const", 0)}), substitute_tree(tree, {variable: ("const", 1)}))
            cubes = self.cubes((key, "difference", variable), difference, others, 1)
            if not cubes:
                return None
            wanted.extend((sources[name], bit) for name, bit in self.random.choice(cubes))
            if output is None:
                return self.attempt(wanted)
            current = output


# Reports

def support_names(bits, names):
    result = []
    position = 0
    while bits:
        if bits & 1:
            result.append(names[position])
        bits >>= 1
        position += 1
    return result


def ones(value):
    return bin(value).count("1")


class Report:
    def __init__(self, json_path):
        self.json_path = json_path
        self.findings = []

    def line(self, kind, text, **fields):
        print("%-12s %s" % (kind, text))
        fields["kind"] = kind
        self.findings.append(fields)

    def close(self):
        if self.json_path:
            with open(self.json_path, "w") as handle:
                json.dump(self.findings, handle, indent=1)
                handle.write("\n")


def shared_patterns(netlists, arguments):
    names = set()
    for netlist in netlists:
        names |= set(netlist.cut_points)
    ordered = sorted(names)
    support_index = {name: index for index, name in enumerate(ordered)}
    patterns = Patterns(ordered, arguments.patterns, arguments.seed)
    return ordered, support_index, patterns


def describe_support(report_names, first, second, limit):
    only_first = support_names(first & ~second, report_names)
    only_second = support_names(second & ~first, report_names)
    text = "support A=%d B=%d" % (ones(first), ones(second))
    for label, names in (("A only", only_first), ("B only", only_second)):
        if names:
            shown = ", ".join(names[:limit]) + (", ..." if len(names) > limit else "")
            text += "; %s: %s" % (label, shown)
    return text, only_first, only_second


def minority_value(value, count):
    size = ones(value)
    return (1, size) if size <= count - size else (0, count - size)


def weak_nets(netlist, simulation, threshold):
    """Gate outputs that the patterns rarely toggle, with the value they rarely take."""
    result = []
    for operation in netlist.operations:
        output = operation[3]
        if not simulation.support[output]:
            continue
        wanted, minority = minority_value(simulation.value[output], simulation.patterns.count)
        if minority < threshold:
            result.append((minority, output, wanted))
    return result


def add_directed_patterns(arguments, patterns, jobs):
    """Backtrace every weak function and weak net, and add the patterns found.

    A job is a justifier with the functions to set to their rare value and the nets to set and
    carry to a compared pin."""
    function_count = sum(len(functions) for _, functions, _ in jobs)
    net_count = sum(len(nets) for _, _, nets in jobs)
    items = function_count + net_count
    if not items or not arguments.directed:
        return 0, 0, items
    # Compared functions take their full share of tries first. Every net then gets one try,
    # the rarest first, and the nets that a try reached share what is left, the rarest with
    # the most tries.
    budget = arguments.directed_limit
    assignments = []
    reached = 0
    for justifier, functions, _ in jobs:
        for key, tree, variables, sources, value in functions:
            found = [justifier.function(key, tree, variables, sources, value) for _ in range(arguments.directed)]
            found = [assignment for assignment in found if assignment is not None]
            assignments.extend(found)
            reached += 1 if found else 0
            budget -= arguments.directed
    ordered = sorted((minority, position, net, value) for position, (_, _, nets) in enumerate(jobs) for minority, net, value in nets)
    again = []
    for minority, position, net, value in ordered:
        if budget < 1:
            break
        budget -= 1
        found = jobs[position][0].observe(net, value)
        if found is not None:
            assignments.append(found)
            reached += 1
            again.append((minority, position, net, value))
    for minority, position, net, value in again:
        tries = min(budget, arguments.directed // (minority + 1) - 1)
        if tries < 1:
            continue
        budget -= tries
        found = [jobs[position][0].observe(net, value) for _ in range(tries)]
        assignments.extend(assignment for assignment in found if assignment is not None)
    patterns.append(assignments)
    return len(assignments), reached, items


def pattern_line(report, patterns, arguments):
    report.line("patterns", "%d, seed %d: %s" % (patterns.count, arguments.seed,
                ", ".join("%s %d" % (kind, length) for kind, _, length in patterns.blocks)),
                count=patterns.count, seed=arguments.seed, blocks=[list(block) for block in patterns.blocks])


def pair_registers(first, second, arguments, report):
    """Pair registers that the flow renamed after the wire they drive, and those named on the command line."""
    pairs = []
    for text in arguments.pair or []:
        if "=" not in text:
            raise CompareError("--pair takes A_NAME=B_NAME, not %s" % text)
        name_a, name_b = text.split("=", 1)
        if name_a not in first.state_elements or name_b not in second.state_elements:
            raise CompareError("--pair %s: no such register in A or B" % text)
        pairs.append((name_a, name_b, "given"))
    only_a = set(first.state_elements) - set(second.state_elements)
    only_b = set(second.state_elements) - set(first.state_elements)
    for name in sorted(only_b):
        options = sorted({wire + "_reg" for wire in second.wire_names(name)} & only_a)
        if len(options) == 1:
            pairs.append((options[0], name, "wire"))
    for name in sorted(only_a):
        options = sorted({wire + "_reg" for wire in first.wire_names(name)} & only_b)
        if len(options) == 1:
            pairs.append((name, options[0], "wire"))
    done = set()
    for name_a, name_b, reason in pairs:
        if name_a in done or name_b in done or name_a == name_b:
            continue
        done |= {name_a, name_b}
        second.rename_state(name_b, name_a)
        report.line("paired", "A %s with B %s (%s)" % (name_a, name_b,
                    "by the wire that the register drives" if reason == "wire" else "as given"),
                    a=name_a, b=name_b, reason=reason)


def live_states(netlist, functions):
    """State elements whose outputs reach a compared function."""
    producer = {operation[3]: operation for operation in netlist.operations}
    live = set()
    seen = set()
    stack = []
    for _, variables, sources in functions.values():
        for variable in variables:
            source = sources[variable]
            if source[0] == "state":
                live.add(source[1])
            elif source[0] == "net":
                stack.append(source[1])
    while stack:
        net = netlist.resolve(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.driver[net]
        if driver is not None and driver[0] == "cut":
            live.add(driver[1].split("/")[0])
            continue
        operation = producer.get(net)
        if operation is None:
            continue
        if "@state" in operation[4]:
            live.add(operation[0])
            continue
        for source in operation[4].values():
            if source[0] == "net":
                stack.append(source[1])
    return live


def registers_patterns(first, second, arguments):
    """Random patterns, then directed ones for what they leave weak in either netlist."""
    names, support_index, patterns = shared_patterns([first, second], arguments)
    jobs = []
    weak_functions = 0
    weak_gates = 0
    for netlist in (second, first):
        simulation = Simulation(netlist, patterns, support_index)
        seen = simulation.observations(arguments.outputs)
        functions = []
        if netlist is second:
            for key, (value, _) in sorted(seen.items()):
                if key[0] not in first.state_elements and key[0] != "output":
                    continue
                wanted, minority = minority_value(value, patterns.count)
                if minority < arguments.weak:
                    functions.append((key,) + simulation.functions[key] + (wanted,))
        nets = weak_nets(netlist, simulation, arguments.weak)
        justifier = Justifier(netlist, arguments.seed, arguments.backtracks)
        justifier.set_readers(simulation.functions)
        jobs.append((justifier, functions, nets))
        weak_functions += len(functions)
        weak_gates += len(nets)
    directed, reached, items = add_directed_patterns(arguments, patterns, jobs)
    text = ("%d compared functions of B and %d gate outputs of A and B were weak under the random patterns; "
            "backtrace reached %d of them in %d patterns" % (weak_functions, weak_gates, reached, directed))
    fields = {"weak_functions": weak_functions, "weak_gates": weak_gates, "reached": reached, "patterns": directed}
    return names, support_index, patterns, (text, fields)


def run_registers(arguments, library, report):
    first = Netlist(arguments.netlists[0], library, arguments.top)
    second = Netlist(arguments.netlists[1], library, arguments.top)
    pair_registers(first, second, arguments, report)
    started = time.time()
    names, support_index, patterns, directed_line = registers_patterns(first, second, arguments)
    first_simulation = Simulation(first, patterns, support_index)
    second_simulation = Simulation(second, patterns, support_index)
    first_seen = first_simulation.observations(arguments.outputs)
    second_seen = second_simulation.observations(arguments.outputs)
    simulate_seconds = time.time() - started
    mask = patterns.mask

    pattern_line(report, patterns, arguments)
    report.line("directed", directed_line[0], **directed_line[1])
    for netlist in (first, second):
        skipped = ", ".join("%s %d" % item for item in sorted(netlist.empty_instances.items()))
        report.line("netlist", "%s: %d instances with function, %d state elements, %d cut points; without connections or logic: %s"
                    % (netlist.path, len(netlist.instance_types), len(netlist.state_elements), len(netlist.cut_points), skipped or "none"),
                    path=netlist.path, state_elements=len(netlist.state_elements), cut_points=len(netlist.cut_points))

    # A register that no compared function reads, such as a spare flop, is listed but is no difference
    differences = 0
    unused = 0
    for label, mine, theirs, simulation in (("A only", first, second, first_simulation), ("B only", second, first, second_simulation)):
        live = live_states(mine, simulation.functions)
        for name in sorted(set(mine.state_elements) - set(theirs.state_elements)):
            cell_name = mine.state_elements[name][0].name
            if name in live:
                report.line("only", "%s %s (%s)" % (label, name, cell_name),
                            netlist=label[0], element=name, cell=cell_name)
                differences += 1
            else:
                report.line("unused", "%s %s (%s): no compared function reads it" % (label, name, cell_name),
                            netlist=label[0], element=name, cell=cell_name)
                unused += 1

    compared = 0
    weak = []
    support_notes = 0
    for key in sorted(second_seen):
        element, what = key
        if element not in first.state_elements and element != "output":
            continue
        if key not in first_seen:
            report.line("only", "B only %s %s" % (element, what), netlist="B", element=element, pin=what)
            differences += 1
            continue
        compared += 1
        value_a, support_a = first_seen[key]
        value_b, support_b = second_seen[key]
        if value_a != value_b:
            differences += 1
            text = describe_support(names, support_a, support_b, arguments.show)[0]
            report.line("differs", "%s %s: %d of %d patterns differ; %s"
                        % (element, what, ones(value_a ^ value_b), patterns.count, text),
                        element=element, pin=what, patterns_differing=ones(value_a ^ value_b),
                        support_a=support_names(support_a, names), support_b=support_names(support_b, names))
            continue
        if support_a != support_b:
            support_notes += 1
            text, only_a, only_b = describe_support(names, support_a, support_b, arguments.show)
            report.line("support", "%s %s: same signature, %s" % (element, what, text),
                        element=element, pin=what, only_a=only_a, only_b=only_b)
        minority = min(ones(value_b), patterns.count - ones(value_b))
        if minority < arguments.weak:
            weak.append((element, what, value_b, minority))
    for key in sorted(first_seen):
        if key not in second_seen and (key[0] in second.state_elements or key[0] == "output"):
            report.line("only", "A only %s %s" % key, netlist="A", element=key[0], pin=key[1])
            differences += 1

    for element, what, value, minority in weak:
        if value in (0, mask):
            state = "constant %d under every pattern (a true constant, or a function that no pattern reached)" % (1 if value else 0)
        else:
            state = "%d under only %d of %d patterns" % (1 if ones(value) == minority else 0, minority, patterns.count)
        report.line("weak", "%s %s: %s" % (element, what, state),
                    element=element, pin=what, minority=minority)

    report.line("summary", "%d functions compared, %d differences, %d unused registers, %d support notes, %d weak; %.1f s to read, %.1f s to simulate"
                % (compared, differences, unused, support_notes, len(weak), first.parse_seconds + second.parse_seconds, simulate_seconds),
                compared=compared, differences=differences, unused=unused, support_notes=support_notes, weak=len(weak))
    return differences


def target_names(arguments, netlist):
    names = list(arguments.nets or [])
    if arguments.nets_file:
        if not os.path.isfile(arguments.nets_file):
            raise CompareError("missing net list %s" % arguments.nets_file)
        with open(arguments.nets_file) as handle:
            for line in handle:
                line = line.split("#", 1)[0].strip()
                if line:
                    names.append(line)
    if not names:
        raise CompareError("no nets named")
    result = []
    for name in names:
        name = name.lstrip("\\")
        if name in netlist.net_index:
            result.append(name)
            continue
        declared = netlist.module.ranges.get(name, "missing")
        if declared in ("missing", None):
            raise CompareError("%s: no net %s" % (netlist.path, name))
        high, low = declared
        step = -1 if high >= low else 1
        result.extend("%s[%d]" % (name, index) for index in range(high, low + step, step))
    return result


def driver_of(netlist, index):
    """Instance, pin and cell that drive a net; a port or cut point has no pin."""
    source = netlist.driver[index]
    if source[0] == "pin":
        return source[1], source[2], netlist.instance_types[source[1]].name
    if source[1] in netlist.port_inputs:
        return source[1], None, "input port"
    return source[1], None, "cut point"


def driver_text(netlist, index):
    instance, pin, cell = driver_of(netlist, index)
    return "%s/%s %s" % (instance, pin, cell) if pin else "%s (%s)" % (instance, cell)


class Finder:
    """Nets of A by signature, a net and its complement under one key."""

    def __init__(self, netlist, simulation):
        self.netlist = netlist
        self.simulation = simulation
        self.mask = simulation.patterns.mask
        self.table = {}
        for index, source in enumerate(netlist.driver):
            value = simulation.value[index]
            if source is None or source[0] not in ("pin", "cut") or value is None or value in (0, self.mask):
                continue
            self.table.setdefault(self.key(value), []).append(index)

    def key(self, value):
        return value ^ self.mask if value & 1 else value

    def candidates(self, value, support, exact_support):
        """(support differs, depth, inverted, name, index), best first."""
        result = []
        for index in self.table.get(self.key(value), []):
            same_support = self.simulation.support[index] == support
            if exact_support and not same_support:
                continue
            inverted = self.simulation.value[index] != value
            result.append((not same_support, self.simulation.depth[index], inverted, self.netlist.net_names[index], index))
        result.sort()
        return result


def cover(target, simulation, finder, start):
    """Largest nets in the fan-in of a target net that A already has, and the gates of the target netlist above them."""
    frontier = []
    gates = set()
    seen = set()
    stack = [start]
    producer = {operation[3]: operation for operation in target.operations}
    while stack:
        net = target.resolve(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        value, support, _ = simulation.read(("net", net))
        if net != start:
            if value in (0, finder.mask):
                frontier.append((net, "constant", None))
                continue
            found = finder.candidates(value, support, True)
            if found:
                frontier.append((net, "net", found[0]))
                continue
        driver = target.driver[net]
        if driver[0] == "cut" or "@state" in producer[net][4]:
            frontier.append((net, "new", None))
            continue
        gates.add(producer[net][0])
        for source in producer[net][4].values():
            if source[0] == "net":
                stack.append(source[1])
    return frontier, len(gates)


def run_find(arguments, library, report):
    tapped = Netlist(arguments.netlists[0], library, arguments.top)
    target = Netlist(arguments.target, library, arguments.top)
    wanted = target_names(arguments, target)
    started = time.time()
    names, support_index, patterns = shared_patterns([tapped, target], arguments)
    target_simulation = Simulation(target, patterns, support_index)
    weak_items = []
    for name in wanted:
        source = ("net", target.net_index[name])
        wanted_value, minority = minority_value(target_simulation.read(source)[0], patterns.count)
        if minority < arguments.weak:
            weak_items.append((("net", name), ("var", "y"), ["y"], {"y": source}, wanted_value))
    directed, reached, _ = add_directed_patterns(
        arguments, patterns, [(Justifier(target, arguments.seed, arguments.backtracks), weak_items, [])])
    if directed:
        target_simulation = Simulation(target, patterns, support_index)
    tapped_simulation = Simulation(tapped, patterns, support_index)
    finder = Finder(tapped, tapped_simulation)
    simulate_seconds = time.time() - started
    mask = patterns.mask

    pattern_line(report, patterns, arguments)
    if weak_items:
        report.line("directed", "%d nets were weak under the random patterns; backtrace reached %d of them in %d patterns"
                    % (len(weak_items), reached, directed), weak=len(weak_items), reached=reached, patterns=directed)
    absent = set(target.cut_points) - set(tapped.cut_points)
    matched = 0
    for name in wanted:
        index = target.net_index[name]
        value, support, depth = target_simulation.read(("net", index))
        count = ones(value)
        if value in (0, mask):
            report.line("unresolvable", "%s: constant %d under every pattern" % (name, 1 if value else 0),
                        net=name, constant=1 if value else 0)
            continue
        minority = min(count, patterns.count - count)
        flag = ", weak" if minority < arguments.weak else ""
        report.line("target", "%s: 1 in %d of %d patterns%s, depth %d, support %d"
                    % (name, count, patterns.count, flag, depth, ones(support)),
                    net=name, ones=count, depth=depth, support=support_names(support, names), weak=bool(flag))
        candidates = finder.candidates(value, support, arguments.exact_support)
        for mismatch, candidate_depth, inverted, net_name, candidate in candidates[:arguments.limit]:
            note = "" if not mismatch else ", support differs (%s)" % describe_support(
                names, tapped_simulation.support[candidate], support, arguments.show)[0]
            instance, pin, cell = driver_of(tapped, candidate)
            report.line("match", "%s -> %s: %s, depth %d, driver %s%s"
                        % (name, net_name, "inverted" if inverted else "same polarity", candidate_depth,
                           driver_text(tapped, candidate), note),
                        net=name, candidate=net_name, inverted=inverted, depth=candidate_depth,
                        instance=instance, pin=pin, cell=cell, same_support=not mismatch)
        if candidates:
            matched += 1
            continue

        missing = [cut for cut in support_names(support, names) if cut in absent]
        reason = "no net of %s has this function or its complement" % tapped.path
        if missing:
            reason += "; its support holds %d cut points absent from it: %s" % (
                len(missing), ", ".join(missing[:arguments.show]) + (", ..." if len(missing) > arguments.show else ""))
        report.line("nomatch", "%s: %s" % (name, reason), net=name, absent=missing)

        # What A already has of it
        frontier, gates = cover(target, target_simulation, finder, index)
        for net, kind, best in sorted(frontier, key=lambda item: target.net_names[item[0]]):
            source_name = target.net_names[net]
            if kind == "net":
                _, candidate_depth, inverted, net_name, candidate = best
                instance, pin, cell = driver_of(tapped, candidate)
                report.line("cover", "%s <- %s: %s %s, depth %d, driver %s"
                            % (name, source_name, net_name, "inverted" if inverted else "same polarity",
                               candidate_depth, driver_text(tapped, candidate)),
                            net=name, part=source_name, candidate=net_name, inverted=inverted,
                            instance=instance, pin=pin, cell=cell)
            elif kind == "constant":
                report.line("cover", "%s <- %s: constant" % (name, source_name), net=name, part=source_name, constant=True)
            else:
                report.line("cover", "%s <- %s: not in A" % (name, source_name), net=name, part=source_name, new=True)
        report.line("cover", "%s: %d gates of %s above those nets" % (name, gates, target.path), net=name, gates=gates)
    report.line("summary", "%d nets, %d matched; %.1f s to read, %.1f s to simulate"
                % (len(wanted), matched, tapped.parse_seconds + target.parse_seconds, simulate_seconds),
                nets=len(wanted), matched=matched)
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mode", choices=("registers", "find"))
    parser.add_argument("netlists", nargs="+", help="registers: A.v B.v; find: A.v")
    parser.add_argument("--target", help="find: netlist whose nets are looked for in A")
    parser.add_argument("--nets", nargs="+", help="find: net names of the target")
    parser.add_argument("--nets-file", help="find: file of net names, one a line")
    parser.add_argument("--liberty", action="append", help="Liberty file (default: the kit's SS libraries)")
    parser.add_argument("--top", help="top module when a file holds several")
    parser.add_argument("--patterns", type=int, default=8192)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--outputs", action="store_true", help="registers: compare the primary outputs too")
    parser.add_argument("--pair", action="append", help="registers: A_NAME=B_NAME, a register pair whose names differ")
    parser.add_argument("--weak", type=int, default=64, help="fewest patterns on the minority value for a trusted signature")
    parser.add_argument("--directed", type=int, default=64, help="backtrace tries for each weak function (0: none)")
    parser.add_argument("--directed-limit", type=int, default=8192, help="most backtrace tries in all")
    parser.add_argument("--backtracks", type=int, default=200, help="backtracks allowed a backtrace try")
    parser.add_argument("--limit", type=int, default=5, help="find: candidates listed a net")
    parser.add_argument("--exact-support", action="store_true", help="find: list only nets of the same support")
    parser.add_argument("--show", type=int, default=8, help="cut point names shown a support difference")
    parser.add_argument("--json", help="write the findings as JSON")
    parser.add_argument("--fail-on-difference", action="store_true", help="registers: exit 1 on any difference")
    arguments = parser.parse_args()

    try:
        if arguments.mode == "registers" and len(arguments.netlists) != 2:
            raise CompareError("registers takes two netlists")
        if arguments.mode == "find" and (len(arguments.netlists) != 1 or not arguments.target):
            raise CompareError("find takes one netlist and --target")
        library = Library(arguments.liberty or kit_liberty_files())
        report = Report(arguments.json)
        if arguments.mode == "registers":
            differences = run_registers(arguments, library, report)
            report.close()
            return 1 if differences and arguments.fail_on_difference else 0
        run_find(arguments, library, report)
        report.close()
        return 0
    except CompareError as error:
        print("error: %s" % error, file=sys.stderr)
        return 2
    except Exception:
        # Exit 3, so that a fault of this script is never read as a difference (exit 1)
        traceback.print_exc()
        return 3


if __name__ == "__main__":
    sys.exit(main())
