#!/usr/bin/env python3
"""Held nets as special wiring for a metal-only ECO route, the routed nets spliced back, and DEFs compared."""

import argparse
import hashlib
import re
import sys

WIRE_TYPES = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
SPECIAL_ATTRIBUTES = ("USE", "SOURCE", "WEIGHT", "PROPERTY", "FIXEDBUMP", "ORIGINAL", "PATTERN", "ESTCAP")


class DefError(Exception):
    pass


def read_lines(path):
    with open(path) as file:
        return file.read().split("\n")


def write_lines(path, lines):
    with open(path, "w") as file:
        file.write("\n".join(lines))


def section(lines, keyword):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(keyword + " "):
            start = index
        elif start is not None and line.strip() == "END " + keyword:
            end = index
            break
    if start is None or end is None:
        raise DefError(f"no {keyword} section")
    return start, end


def statements(lines, start, end):
    """Statements between a section's header and END line, as (first, last, tokens)."""
    first = None
    tokens = []
    for index in range(start + 1, end):
        words = lines[index].split()
        if not words:
            continue
        if first is None:
            if words[0] != "-":
                raise DefError(f"line {index + 1}: statement does not begin with '-'")
            first = index
        tokens.extend(words)
        if words[-1] == ";":
            if tokens.count(";") != 1:
                raise DefError(f"line {index + 1}: more than one statement")
            yield first, index, tokens
            first = None
            tokens = []
        elif ";" in words:
            raise DefError(f"line {index + 1}: text after ';'")
    if first is not None:
        raise DefError(f"line {first + 1}: statement not closed before END")


def parse_net(tokens):
    name = tokens[1]
    connections = []
    index = 2
    while tokens[index] == "(":
        close = tokens.index(")", index)
        connections.append(" ".join(tokens[index + 1:close]))
        index = close + 1
    attributes = []
    wiring = []
    while tokens[index] != ";":
        if tokens[index] != "+":
            raise DefError(f"net {name}: unexpected '{tokens[index]}'")
        keyword = tokens[index + 1]
        stop = index + 2
        while tokens[stop] not in ("+", ";"):
            stop += 1
        body = tokens[index + 2:stop]
        if keyword in WIRE_TYPES:
            elements = [[]]
            for token in body:
                if token == "NEW":
                    elements.append([])
                else:
                    elements[-1].append(token)
            wiring.append((keyword, elements))
        else:
            attributes.append([keyword] + body)
        index = stop
    return {"name": name, "connections": connections, "attributes": attributes, "wiring": wiring}


def element_items(net, element):
    """Layer, taper rule and items of one regular wiring element, with '*' resolved."""
    layer = element[0]
    index = 1
    rule = None
    if element[index] == "TAPER":
        rule = "TAPER"
        index += 1
    elif element[index] == "TAPERRULE":
        rule = element[index + 1]
        index += 2
    items = []
    previous = None
    while index < len(element):
        token = element[index]
        if token == "(":
            close = element.index(")", index)
            values = element[index + 1:close]
            if len(values) not in (2, 3):
                raise DefError(f"net {net}: point ( {' '.join(values)} )")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else None
            items.append(("point", x, y, extension))
            previous = (x, y)
            index = close + 1
        elif token == "RECT":
            if element[index + 1] != "(" or element[index + 6] != ")" or previous is None:
                raise DefError(f"net {net}: RECT without a point")
            dx1, dy1, dx2, dy2 = (int(value) for value in element[index + 2:index + 6])
            items.append(("rect", previous[0] + dx1, previous[1] + dy1, previous[0] + dx2, previous[1] + dy2))
            index += 7
        elif token in ("VIRTUAL", "MASK", "STYLE") or re.fullmatch(r"[NSEWF]{1,2}", token):
            raise DefError(f"net {net}: '{token}' in wiring is not handled")
        else:
            if previous is None:
                raise DefError(f"net {net}: via {token} without a point")
            items.append(("via", token, previous[0], previous[1]))
            index += 1
    return layer, rule, items


def canonical_wiring(net):
    """One string for a net's wiring that ignores element order and '*' shorthand."""
    elements = []
    for wire_type, group in net["wiring"]:
        for element in group:
            layer, rule, items = element_items(net["name"], element)
            elements.append(repr((wire_type, layer, rule, items)))
    elements.sort()
    return hashlib.sha1("\n".join(elements).encode()).hexdigest() if elements else ""


# Held nets as special wiring

def lef_widths(path, units):
    with open(path) as file:
        text = re.sub(r'"[^"]*"', '""', re.sub(r"#[^\n]*", "", file.read()))
    widths = {}
    for layer, body in re.findall(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        width = re.search(r"^\s*WIDTH\s+([0-9.]+)\s*;", body, re.M)
        if width:
            widths[layer] = round(float(width.group(1)) * units)
    if not widths:
        raise DefError(f"{path}: no layer widths")
    return widths


def nondefault_widths(lines):
    rules = {}
    try:
        start, end = section(lines, "NONDEFAULTRULES")
    except DefError:
        return rules
    for first, last, tokens in statements(lines, start, end):
        layers = {}
        for index, token in enumerate(tokens):
            if token == "LAYER" and tokens[index + 2] == "WIDTH":
                layers[tokens[index + 1]] = int(tokens[index + 3])
        rules[tokens[1]] = layers
    return rules


def special_shapes(net, layer_widths, rules):
    """Special wiring lines for every shape of a regular net, at exactly its regular geometry."""
    default_rule = None
    for attribute in net["attributes"]:
        if attribute[0] == "NONDEFAULTRULE":
            default_rule = attribute[1]
    shapes = []
    for wire_type, group in net["wiring"]:
        for element in group:
            layer, taper, items = element_items(net["name"], element)
            rule = default_rule if taper is None else (None if taper == "TAPER" else taper)
            width = rules[rule][layer] if rule else layer_widths[layer]
            half = width >> 1
            previous = None
            for position, item in enumerate(items):
                if item[0] == "point":
                    if previous is not None and previous[0] == "point":
                        shapes.append(segment_rect(net["name"], layer, half, previous, item))
                    previous = item
                elif item[0] == "rect":
                    shapes.append((layer,) + item[1:])
                elif item[0] == "via":
                    if position + 1 < len(items):
                        raise DefError(f"net {net['name']}: wiring continues after via {item[1]}")
                    shapes.append(("via", item[1], item[2], item[3], layer))
    lines = []
    for shape in shapes:
        if shape[0] == "via":
            lines.append(f"{shape[4]} 0 ( {shape[2]} {shape[3]} ) {shape[1]}")
            continue
        layer, x1, y1, x2, y2 = shape
        if x1 == x2 or y1 == y2:
            continue
        # Each rectangle becomes a path with a zero extension at both points,
        # which reads back as exactly that rectangle. The reader halves the
        # width, so the path runs along a side of even length.
        vertical = (x2 - x1) % 2 == 0 and ((y2 - y1) >= (x2 - x1) or (y2 - y1) % 2)
        if vertical:
            centre = (x1 + x2) // 2
            lines.append(f"{layer} {x2 - x1} ( {centre} {y1} 0 ) ( {centre} {y2} 0 )")
        elif (y2 - y1) % 2 == 0:
            centre = (y1 + y2) // 2
            lines.append(f"{layer} {y2 - y1} ( {x1} {centre} 0 ) ( {x2} {centre} 0 )")
        else:
            raise DefError(f"net {net['name']}: {layer} rectangle ({x1} {y1}) ({x2} {y2}) has two odd sides")
    return lines


def segment_rect(name, layer, half, start, end):
    _, x1, y1, extension1 = start
    _, x2, y2, extension2 = end
    extension1 = half if extension1 is None else extension1
    extension2 = half if extension2 is None else extension2
    if x1 == x2:
        low, high = (y1 - extension1, y2 + extension2) if y2 > y1 else (y2 - extension2, y1 + extension1)
        return (layer, x1 - half, low, x1 + half, high)
    if y1 == y2:
        low, high = (x1 - extension1, x2 + extension2) if x2 > x1 else (x2 - extension2, x1 + extension1)
        return (layer, low, y1 - half, high, y1 + half)
    raise DefError(f"net {name}: diagonal segment on {layer}")


def read_net_list(path):
    with open(path) as file:
        names = [line.split()[0] for line in file if line.split() and not line.startswith("#")]
    if not names:
        raise DefError(f"{path}: no nets")
    return names


def hold(arguments):
    lines = read_lines(arguments.patched)
    changed = set(read_net_list(arguments.nets))
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", "\n".join(lines[:50]), re.M).group(1))
    layer_widths = lef_widths(arguments.lef, units)
    rules = nondefault_widths(lines)
    rules[None] = layer_widths

    nets_start, nets_end = section(lines, "NETS")
    special_start, special_end = section(lines, "SPECIALNETS")
    kept = []
    held = []
    found = set()
    held_count = 0
    held_shapes = 0
    for first, last, tokens in statements(lines, nets_start, nets_end):
        net = parse_net(tokens)
        head = f"    - {net['name']} " + " ".join(f"( {connection} )" for connection in net["connections"])
        if net["name"] in changed:
            found.add(net["name"])
            attributes = " ".join("+ " + " ".join(attribute) for attribute in net["attributes"])
            kept.append(f"{head} {attributes} ;")
            continue
        attributes = []
        for attribute in net["attributes"]:
            if attribute[0] in SPECIAL_ATTRIBUTES:
                attributes.append("+ " + " ".join(attribute))
            elif attribute[0] != "NONDEFAULTRULE":
                raise DefError(f"net {net['name']}: attribute {attribute[0]} has no special form")
        shapes = special_shapes(net, layer_widths, rules)
        held_count += 1
        held_shapes += len(shapes)
        held.append(f"{head} {' '.join(attributes)}")
        if shapes:
            held.append(f"      + ROUTED {shapes[0]}")
            held.extend(f"      NEW {shape}" for shape in shapes[1:])
        held[-1] += " ;"
    removed = changed - found
    if removed:
        print(f"def_splice: {len(removed)} listed nets are not in {arguments.patched}: {' '.join(sorted(removed)[:5])}")

    special_count = int(lines[special_start].split()[1])
    output = lines[:special_start]
    output.append(f"SPECIALNETS {special_count + held_count} ;")
    output.extend(lines[special_start + 1:special_end])
    output.extend(held)
    output.extend(lines[special_end:nets_start])
    output.append(f"NETS {len(kept)} ;")
    output.extend(kept)
    output.extend(lines[nets_end:])

    # Routing blockages that keep the rerouted nets off places where the
    # router's checker found them too close to a held wire
    blockages = []
    if arguments.blockages:
        with open(arguments.blockages) as file:
            for line in file:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                layer, x0, y0, x1, y1 = words[0], *(int(word) for word in words[1:5])
                blockages.append(f"    - LAYER {layer} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;")
    if blockages:
        try:
            start, end = section(output, "BLOCKAGES")
            count = int(output[start].split()[1])
            output = output[:start] + [f"BLOCKAGES {count + len(blockages)} ;"] + output[start + 1:end] + blockages + output[end:]
        except DefError:
            design_end = output.index("END DESIGN")
            output = output[:design_end] + [f"BLOCKAGES {len(blockages)} ;"] + blockages + ["END BLOCKAGES"] + output[design_end:]
    write_lines(arguments.output, output)
    if blockages:
        print(f"def_splice: {len(blockages)} routing blockages added")
    print(f"def_splice: {len(kept)} nets to route, {special_count} special nets and "
          f"{held_count} held nets as special wiring "
          f"({held_shapes} shapes) in {arguments.output}")


# Routed nets back into the patched DEF

def via_definitions(lines):
    try:
        start, end = section(lines, "VIAS")
    except DefError:
        return None, {}
    return (start, end), {tokens[1]: lines[first:last + 1] for first, last, tokens in statements(lines, start, end)}


def splice(arguments):
    lines = read_lines(arguments.patched)
    routed_lines = read_lines(arguments.routed)
    changed = set(read_net_list(arguments.nets))

    routed = {}
    start, end = section(routed_lines, "NETS")
    for first, last, tokens in statements(routed_lines, start, end):
        routed[tokens[1]] = (routed_lines[first:last + 1], parse_net(tokens))

    used_vias = set()
    start, end = section(lines, "NETS")
    output = lines[:start + 1]
    replaced = 0
    for first, last, tokens in statements(lines, start, end):
        if tokens[1] not in changed:
            output.extend(lines[first:last + 1])
            continue
        if tokens[1] not in routed:
            raise DefError(f"net {tokens[1]}: not in {arguments.routed}")
        text, net = routed[tokens[1]]
        patched = parse_net(tokens)
        if sorted(net["connections"]) != sorted(patched["connections"]) or net["attributes"] != patched["attributes"]:
            raise DefError(f"net {tokens[1]}: connections or attributes differ between the two DEFs")
        if not net["wiring"] and len(net["connections"]) > 1:
            raise DefError(f"net {tokens[1]}: not routed in {arguments.routed}")
        for wire_type, group in net["wiring"]:
            for element in group:
                used_vias.update(item[1] for item in element_items(tokens[1], element)[2] if item[0] == "via")
        output.extend(text)
        replaced += 1
    output.extend(lines[end:])
    if len(routed) != replaced:
        raise DefError(f"{len(routed)} nets in {arguments.routed}, {replaced} of them listed and spliced")

    # Vias that the router defined in its own session
    place, patched_vias = via_definitions(output)
    _, routed_vias = via_definitions(routed_lines)
    added = sorted(name for name in used_vias if name in routed_vias and name not in patched_vias)
    for name in used_vias & set(patched_vias) & set(routed_vias):
        if patched_vias[name] != routed_vias[name]:
            raise DefError(f"via {name} is defined differently in the two DEFs")
    if added:
        if place is None:
            raise DefError("the patched DEF has no VIAS section for the router's vias")
        via_start, via_end = place
        count = int(output[via_start].split()[1])
        output[via_start] = f"VIAS {count + len(added)} ;"
        output[via_end:via_end] = [line for name in added for line in routed_vias[name]]
    write_lines(arguments.output, output)
    print(f"def_splice: {replaced} nets spliced, {len(added)} vias added, {arguments.output}")


# Comparison of two DEFs

def summary(path):
    lines = read_lines(path)
    nets = {}
    start, end = section(lines, "NETS")
    for first, last, tokens in statements(lines, start, end):
        net = parse_net(tokens)
        nets[net["name"]] = (" ".join(sorted(net["connections"])), canonical_wiring(net), repr(net["attributes"]))
    specials = {}
    special_start, special_end = section(lines, "SPECIALNETS")
    for first, last, tokens in statements(lines, special_start, special_end):
        specials[tokens[1]] = " ".join(tokens)
    place, vias = via_definitions(lines)
    # Everything else line by line, from DIEAREA on
    skip = [(start, end), (special_start, special_end)] + ([place] if place else [])
    rest = [line.rstrip() for index, line in enumerate(lines)
            if not any(first <= index <= last for first, last in skip)]
    header = next(index for index, line in enumerate(rest) if line.startswith("DIEAREA"))
    return nets, specials, vias, rest[header:]


def compare(arguments):
    allowed = set(read_net_list(arguments.allow)) if arguments.allow else set()
    nets_a, specials_a, vias_a, rest_a = summary(arguments.first)
    nets_b, specials_b, vias_b, rest_b = summary(arguments.second)
    failures = []

    only_a = sorted(set(nets_a) - set(nets_b))
    only_b = sorted(set(nets_b) - set(nets_a))
    connections = sorted(name for name in set(nets_a) & set(nets_b) if nets_a[name][0] != nets_b[name][0])
    wiring = sorted(name for name in set(nets_a) & set(nets_b) if nets_a[name][1] != nets_b[name][1])
    attributes = sorted(name for name in set(nets_a) & set(nets_b) if nets_a[name][2] != nets_b[name][2])
    for label, names in (("removed", only_a), ("added", only_b), ("connections", connections),
                         ("wiring", wiring), ("attributes", attributes)):
        for name in names:
            mark = "listed" if name in allowed else "NOT LISTED"
            print(f"compare: {label:<11} {name}  {mark}")
            if name not in allowed:
                failures.append(f"{label} of {name}")
    print(f"compare: {len(nets_a)} / {len(nets_b)} nets, {len(connections)} with other connections, "
          f"{len(wiring)} with other wiring, {len(only_a)} removed, {len(only_b)} added")

    if specials_a != specials_b:
        names = sorted(name for name in set(specials_a) | set(specials_b) if specials_a.get(name) != specials_b.get(name))
        failures.append(f"special nets differ: {' '.join(names)}")
    unknown = sorted(allowed - set(nets_a) - set(nets_b))
    if unknown:
        failures.append(f"listed nets in neither DEF: {' '.join(unknown[:5])}")
    changed_vias = sorted(name for name in vias_a if vias_b.get(name) != vias_a[name])
    if changed_vias:
        failures.append(f"via definitions changed or removed: {' '.join(changed_vias)}")
    new_vias = sorted(set(vias_b) - set(vias_a))
    if new_vias:
        print(f"compare: vias added in the second DEF: {' '.join(new_vias)}")
    if rest_a != rest_b:
        line = next((index for index, (a, b) in enumerate(zip(rest_a, rest_b)) if a != b), min(len(rest_a), len(rest_b)))
        failures.append(f"components, pins, rows or other sections differ from their line {line + 1} after DIEAREA")
    else:
        print(f"compare: components, pins, rows, tracks, blockages and special nets are the same")

    for failure in failures[:20]:
        print(f"compare: FAIL {failure}")
    if failures:
        print(f"compare: {len(failures)} differences outside the list")
        return 1
    return 0


def boxes(arguments):
    """Bounding box of each listed net's routing in a routed DEF, with a margin, in DEF units."""
    lines = read_lines(arguments.routed)
    names = set(read_net_list(arguments.nets))
    units = None
    for line in lines:
        words = line.split()
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
            break
    if units is None:
        raise DefError("no UNITS DISTANCE MICRONS")
    margin = round(arguments.margin * units)
    start, end = section(lines, "NETS")
    found = {}
    for first, last, tokens in statements(lines, start, end):
        net = parse_net(tokens)
        if net["name"] not in names:
            continue
        xs, ys = [], []
        for keyword, elements in net["wiring"]:
            for element in elements:
                x = y = None
                skip = False
                for index, token in enumerate(element):
                    # a patch's RECT holds offsets from the point before it
                    if token == "RECT":
                        skip = True
                        continue
                    if skip:
                        skip = token != ")"
                        continue
                    if token == "(":
                        raw_x, raw_y = element[index + 1], element[index + 2]
                        x = x if raw_x == "*" else int(raw_x)
                        y = y if raw_y == "*" else int(raw_y)
                        if x is None or y is None:
                            raise DefError(f"net {net['name']}: '*' with no point before it")
                        xs.append(x)
                        ys.append(y)
        if not xs:
            # a net left with one pin (a tie whose loads moved away) has nothing to route
            if len(net["connections"]) < 2:
                print(f"def_splice: boxes: {net['name']} has {len(net['connections'])} pin, no routing")
                found[net["name"]] = None
                continue
            raise DefError(f"net {net['name']}: no routing in {arguments.routed}")
        found[net["name"]] = (min(xs) - margin, min(ys) - margin, max(xs) + margin, max(ys) + margin)
    missing = sorted(names - set(found))
    if missing:
        raise DefError(f"{len(missing)} listed nets not in {arguments.routed}: {' '.join(missing[:5])}")
    with open(arguments.output, "w") as file:
        for name in sorted(found):
            if found[name]:
                file.write("{} {} {} {} {}\n".format(name, *found[name]))
    print(f"def_splice: boxes of {sum(1 for box in found.values() if box)} nets written to {arguments.output}")


def widen(arguments):
    """Routing blockages for the next round: each marker of the router's checker
    between a rerouted net and a held one, grown by the margin on its layer.
    A marker among rerouted nets alone (a rerouted net against its own pin
    access, say) is blocked the same way, since each of them is routed again.
    Exit 0 when no marker involves a rerouted net, 3 when blockages were added,
    1 on the same place twice."""
    names = set(read_net_list(arguments.nets))
    text = open(arguments.report).read()
    markers = re.findall(r"violation type: (.+?)\n\s*srcs:(.*?)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*"
                         r"\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)", text)
    if text.count("violation type") != len(markers):
        raise DefError(f"{arguments.report}: {text.count('violation type') - len(markers)} markers that could not be read")
    units = arguments.units
    grow = round(arguments.margin * units / 1000)
    known = set()
    try:
        with open(arguments.blockages) as file:
            known = {tuple(line.split()[:5]) for line in file if line.split() and not line.startswith("#")}
    except FileNotFoundError:
        pass
    added = []
    stuck = []
    this_round = set()
    for kind, sources, x0, y0, x1, y1, layer in markers:
        nets = re.findall(r"net:(\S+)", sources)
        rerouted = [net for net in nets if net in names]
        if not rerouted:
            continue
        held = [net for net in nets if net not in names]
        where = f"({x0}, {y0}) - ({x1}, {y1}) on {layer}"
        box = (layer, str(round(float(x0) * units) - grow), str(round(float(y0) * units) - grow),
               str(round(float(x1) * units) + grow), str(round(float(y1) * units) + grow))
        if box in known:
            stuck.append(f"{kind.strip()} of {' '.join(nets)} at {where}, already blocked")
            continue
        if box in this_round:
            continue
        this_round.add(box)
        against = " ".join(held) if held else "itself"
        added.append(" ".join(box) + f" # {kind.strip()}, {' '.join(rerouted)} against {against} at {where}")
    for line in stuck:
        print(f"def_splice: widen: {line}")
    if stuck:
        return 1
    if not added:
        print("def_splice: widen: no marker involves a rerouted net")
        return 0
    with open(arguments.blockages, "a") as file:
        file.write("\n".join(added) + "\n")
    print(f"def_splice: widen: {len(added)} routing blockages for the next round")
    for line in added:
        print(f"def_splice: widen:   {line}")
    return 3


def unblock(arguments):
    """After a round whose route ended with violations: a held net that a violation
    names beside a rerouted net joins the reroute, and each blockage within the
    distance of a violation against a blockage is taken away, its held net
    rerouted instead. Exit 3 when the list changed, 1 when nothing could be
    changed."""
    names = read_net_list(arguments.nets)
    text = open(arguments.report).read()
    violations = re.findall(r"violation type: (.+?)\n\s*srcs:(.*?)\n\s*bbox = \(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*"
                            r"\(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)", text)
    if text.count("violation type") != len(violations):
        raise DefError(f"{arguments.report}: {text.count('violation type') - len(violations)} violations that could not be read")
    units = arguments.units
    reach = round(arguments.distance * units / 1000)
    places = [(layer, round(float(x0) * units), round(float(y0) * units), round(float(x1) * units), round(float(y1) * units))
              for kind, sources, x0, y0, x1, y1, layer in violations if "obstruction" in sources]
    listed = set(names)
    added = {}

    # A held net that the router could not clear from a rerouted one joins it
    for kind, sources, x0, y0, x1, y1, layer in violations:
        nets = re.findall(r"net:(\S+)", sources)
        rerouted = [net for net in nets if net in listed]
        if not rerouted:
            continue
        for net in nets:
            if net not in listed:
                added.setdefault(net, f"router {kind.strip()} against {' '.join(rerouted)} at "
                                      f"({x0}, {y0}) - ({x1}, {y1}) on {layer}")
    kept = []
    with open(arguments.blockages) as file:
        lines = file.read().splitlines()
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("#"):
            kept.append(line)
            continue
        layer, x0, y0, x1, y1 = words[0], *(int(word) for word in words[1:5])
        near = any(layer == place[0] and x0 - reach <= place[3] and place[1] <= x1 + reach
                   and y0 - reach <= place[4] and place[2] <= y1 + reach for place in places)
        if not near:
            kept.append(line)
            continue
        held = re.search(r" against (\S+) at ", line)
        if not held:
            raise DefError(f"blockage without its held net: {line}")
        added.setdefault(held.group(1), "held net near a rerouted net's access: " + line.split("#", 1)[1].strip())
    if not added:
        print("def_splice: unblock: no violation involves a blockage or a held net")
        return 1
    with open(arguments.blockages, "w") as file:
        file.write("\n".join(kept) + "\n")
    new_names = names + sorted(net for net in added if net not in names)
    with open(arguments.nets, "w") as file:
        file.write("\n".join(new_names) + "\n")
    with open(arguments.reasons, "a") as file:
        for net in sorted(added):
            file.write(f"{net} {added[net]}\n")
    print(f"def_splice: unblock: {len(added)} held nets rerouted: {' '.join(sorted(added))}")
    return 3


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("hold", help="every net not listed becomes special wiring, the listed nets lose their wires")
    command.add_argument("patched")
    command.add_argument("nets")
    command.add_argument("--lef", required=True, help="technology LEF, for the default wire widths")
    command.add_argument("--blockages", help="routing blockages to add: LAYER X0 Y0 X1 Y1 per line")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("splice", help="the listed nets' wiring from the routed DEF into the patched DEF")
    command.add_argument("patched")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("boxes", help="bounding box of each listed net's routing, for the router's checker")
    command.add_argument("routed")
    command.add_argument("nets")
    command.add_argument("--margin", type=float, default=2.0, help="microns added on every side")
    command.add_argument("-o", "--output", required=True)
    command = commands.add_parser("widen", help="blockages where the checker finds a rerouted net against a held one")
    command.add_argument("report")
    command.add_argument("nets")
    command.add_argument("--blockages", required=True, help="file of blockages, appended to: LAYER X0 Y0 X1 Y1 # reason")
    command.add_argument("--units", type=int, default=1000, help="DEF units a micron")
    command.add_argument("--margin", type=float, default=20, help="nm added on every side of a marker")
    command = commands.add_parser("unblock", help="blockages near the route's violations give way to their held nets")
    command.add_argument("report")
    command.add_argument("nets", help="reroute list, extended in place")
    command.add_argument("--blockages", required=True)
    command.add_argument("--reasons", required=True, help="file that each added net's reason is appended to")
    command.add_argument("--units", type=int, default=1000, help="DEF units a micron")
    command.add_argument("--distance", type=float, default=100, help="nm between a violation and a blockage")
    command = commands.add_parser("compare", help="nets whose connections or wiring differ; fails outside the list")
    command.add_argument("first")
    command.add_argument("second")
    command.add_argument("--allow", help="file of nets that may differ")
    arguments = parser.parse_args()
    try:
        status = {"hold": hold, "splice": splice, "compare": compare, "boxes": boxes,
                  "widen": widen, "unblock": unblock}[arguments.command](arguments)
    except (DefError, ValueError, IndexError, KeyError, AttributeError) as error:
        print(f"def_splice: {arguments.command}: {error.__class__.__name__}: {error}", file=sys.stderr)
        return 1
    return status or 0


if __name__ == "__main__":
    sys.exit(main())
