#!/usr/bin/env python3
"""Layer-by-layer XOR of two GDS files, flattened from their top cells."""

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


class CheckError(Exception):
    pass


def fail(message):
    print(f"gds_compare: FAIL: {message}")
    sys.exit(1)


def layer_names(path):
    """Names of the kit's layers by (layer, datatype), from KLayout's layer properties."""
    names = {}
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError(f"cannot read layer map {path}: {error}")
    for properties in root.iter("properties"):
        source = properties.findtext("source") or ""
        label = properties.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)(@\d+)?\s*", source)
        words = re.fullmatch(r"\s*\d+\s*/\s*\d+\s+(\S+)\s*(.*?)\s*", label)
        if match and words:
            names[(int(match.group(1)), int(match.group(2)))] = (words.group(1), words.group(2))
    if not names:
        raise CheckError(f"no layers in {path}")
    return names


def read_top(path):
    if not os.path.isfile(path):
        raise CheckError(f"no file {path}")
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def polygons(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return kdb.Region()
    return kdb.Region(top.begin_shapes_rec(index))


def texts(layout, top, key):
    index = layout.find_layer(*key)
    if index is None:
        return collections.Counter()
    flat = kdb.Texts(top.begin_shapes_rec(index))
    return collections.Counter((text.string, text.x, text.y) for text in flat.each())


def selected(specs, keys, names):
    chosen = set()
    for spec in specs:
        match = re.fullmatch(r"(\d+)/(\d+)", spec)
        if match:
            hits = {(int(match.group(1)), int(match.group(2)))}
        else:
            if not names:
                raise CheckError(f"layer {spec} given by name, but there is no layer map")
            hits = {key for key, (base, _) in names.items() if base.upper() == spec.upper()}
            if not hits:
                raise CheckError(f"no layer named {spec} in the layer map")
        present = hits & keys
        if not present:
            raise CheckError(f"layer {spec} is in neither file")
        chosen |= present
    return chosen


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("first")
    parser.add_argument("second")
    parser.add_argument("--same", nargs="+", default=[], metavar="LAYER",
                        help="layers that must not differ, by name (M8, V8) or as layer/datatype")
    parser.add_argument("--expect-equal", action="store_true", help="fail on any difference")
    parser.add_argument("--layer-map", help="KLayout layer properties (default: the kit's asap7.lyp)")
    parser.add_argument("--tile", type=float, default=30.0, help="side of a tile (um)")
    parser.add_argument("--threads", type=int, default=2)
    args = parser.parse_args()

    try:
        start = time.time()
        flow_home = os.environ.get("FLOW_HOME", "")
        map_path = args.layer_map or os.path.join(flow_home, "platforms", "asap7", "KLayout", "asap7.lyp")
        names = {}
        if args.layer_map or os.path.isfile(map_path):
            names = layer_names(map_path)
        else:
            print(f"gds_compare: no layer map at {map_path}, layers by number only")

        first, first_top = read_top(args.first)
        second, second_top = read_top(args.second)
        if abs(first.dbu - second.dbu) > 1e-12:
            raise CheckError(f"database units differ ({first.dbu} and {second.dbu} um)")
        keys = set()
        for layout in (first, second):
            keys |= {(info.layer, info.datatype) for info in layout.layer_infos()}
        keys = sorted(keys)
        same = selected(args.same, set(keys), names)
        print(f"gds_compare: A {args.first} ({first_top.name}), B {args.second} ({second_top.name}), "
              f"{len(keys)} layers, read in {time.time() - start:.0f} s")

        # Polygon XOR of every layer, in tiles
        xor_start = time.time()
        processor = kdb.TilingProcessor()
        processor.threads = args.threads
        processor.dbu = first.dbu
        processor.tile_size(args.tile, args.tile)
        results = {}
        script = []
        # The processor keeps no reference to its input regions and crashes on a freed one,
        # so we hold them until it has run
        inputs = []
        for number, key in enumerate(keys):
            inputs.append((polygons(first, first_top, key), polygons(second, second_top, key)))
            processor.input(f"a{number}", inputs[-1][0])
            processor.input(f"b{number}", inputs[-1][1])
            results[key] = kdb.Region()
            # Tiles are clipped and merged on their own, so the pieces' areas add up
            results[key].merged_semantics = False
            processor.output(f"x{number}", results[key])
            script.append(f"_output(x{number}, a{number} ^ b{number}, true)")
        processor.queue("; ".join(script))
        try:
            processor.execute("layer XOR")
        except RuntimeError as error:
            raise CheckError(f"XOR failed: {error}")
        xor_seconds = time.time() - xor_start

        # Table
        print(f"  {'layer':8s} {'name':18s} {'shapes A':>9s} {'shapes B':>9s} {'xor um2':>12s} "
              f"{'texts A':>9s} {'texts B':>9s} {'texts differing':>15s}")
        differing = []
        for key in keys:
            first_polygons = polygons(first, first_top, key).count()
            second_polygons = polygons(second, second_top, key).count()
            difference = results[key]
            area = difference.area() * first.dbu ** 2
            first_texts = texts(first, first_top, key)
            second_texts = texts(second, second_top, key)
            text_changes = sum(((first_texts - second_texts) + (second_texts - first_texts)).values())
            label = " ".join(names.get(key, ("-",)))
            print(f"  {key[0]:>3d}/{key[1]:<4d} {label:18s} {first_polygons:9d} {second_polygons:9d} "
                  f"{area:12.4f} {sum(first_texts.values()):9d} "
                  f"{sum(second_texts.values()):9d} {text_changes:15d}")
            if not difference.is_empty() or text_changes:
                differing.append(key)

        print(f"gds_compare: XOR in {xor_seconds:.0f} s, all in {time.time() - start:.0f} s "
              f"({args.threads} threads, {args.tile:g} um tiles)")
        if differing:
            listed = ", ".join(f"{key[0]}/{key[1]}" + (f" ({' '.join(names[key])})" if key in names else "")
                               for key in differing)
            print(f"gds_compare: {len(differing)} of {len(keys)} layers differ: {listed}")
        else:
            print("gds_compare: no layer differs")
        broken = [key for key in differing if key in same]
        if broken:
            raise CheckError("layers that must stay the same differ: "
                             + ", ".join(f"{key[0]}/{key[1]}" for key in broken))
        if same:
            print("gds_compare: unchanged as required: "
                  + ", ".join(f"{key[0]}/{key[1]}" for key in sorted(same)))
        if args.expect_equal and differing:
            raise CheckError("the files differ")
    except CheckError as error:
        fail(error)
    print("gds_compare: PASS")


if __name__ == "__main__":
    main()
