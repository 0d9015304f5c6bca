#!/usr/bin/env python3
"""Base-layer XOR of two GDS files"""

import argparse
import hashlib
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

import klayout.db as db

FIRST_UPPER_LAYER = "mcon"
POLYGON_SHAPES = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
TILE_UM = 200.0
EXAMPLES = 5


class CheckError(Exception):
    pass


class Parser(argparse.ArgumentParser):
    def error(self, message):
        log(f"FAIL {message}")
        sys.exit(1)


def log(message):
    print(f"check_base_layers: {message}", flush=True)


def read_layer_map(path):
    """Entries of the kit's LEF/DEF layer map as (name, purposes, layer, datatype)."""
    entries = []
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 4 or fields[0].startswith("#"):
            continue
        name, purposes = fields[0], fields[1].split(",")
        if name == "NAME":
            name, purposes = fields[1].split("/")[0], ["LABEL"]
        entries.append((name, purposes, int(fields[2]), int(fields[3])))
    return entries


def read_layer_properties(path):
    """Named layer/datatype pairs of the kit's layer properties file."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = (entry.findtext("source") or "").split("@")[0].strip()
        name = (entry.findtext("name") or "").split(" - ")[0].strip()
        layer, _, datatype = source.partition("/")
        if name and layer.isdigit() and datatype.isdigit():
            names.setdefault((int(layer), int(datatype)), name)
    return names


def upper_layers(map_entries):
    """Interconnect layers of the map from mcon upward."""
    stack = {}
    for name, purposes, layer, datatype in map_entries:
        if "NET" in purposes or "VIA" in purposes:
            stack[name] = min(stack.get(name, (layer, datatype)), (layer, datatype))
    order = sorted(stack, key=stack.get)
    if FIRST_UPPER_LAYER not in order:
        raise CheckError(f"the kit's layer map has no interconnect layer {FIRST_UPPER_LAYER}")
    return order[order.index(FIRST_UPPER_LAYER):], order


def kit_layers(tech_dir):
    """Name and class (base or upper) of every layer/datatype that the kit lists."""
    map_path = tech_dir / "sky130A.map"
    properties_path = tech_dir / "sky130A.lyp"
    for path in (map_path, properties_path):
        if not path.is_file():
            raise CheckError(f"kit file {path} is missing")
    map_entries = read_layer_map(map_path)
    names = read_layer_properties(properties_path)
    upper, stack = upper_layers(map_entries)

    # Name the map's pairs that the properties file leaves out
    for name, purposes, layer, datatype in map_entries:
        names.setdefault((layer, datatype), f"{name}.{purposes[0].lower()}")

    # Class a pair as upper when any kit name of it is an upper layer
    upper_pairs = {pair for pair, name in names.items() if name.split(".")[0] in upper}
    for name, _, layer, datatype in map_entries:
        if name in upper:
            upper_pairs.add((layer, datatype))

    # Find the GDS layer numbers that carry upper layers alone
    numbers = {layer for layer, _ in names}
    upper_numbers = {number for number in numbers
                     if all(pair in upper_pairs for pair in names if pair[0] == number)}
    return names, upper_pairs, upper_numbers, upper, stack, (map_path, properties_path)


def read_gds(label, path, top_name):
    if not Path(path).is_file():
        raise CheckError(f"{label} file {path} is missing")
    log(f"reading {label} {path}")
    layout = db.Layout()
    layout.read(str(path))
    top = layout.cell(top_name)
    if top is None:
        raise CheckError(f"{label} has no cell {top_name}")
    return layout, top


def cell_multiplicity(layout, top):
    """Number of placements of every cell under top, flattened."""
    counts = {top.cell_index(): 1}
    for index in layout.each_cell_top_down():
        if index not in counts:
            continue
        for instance in layout.cell(index).each_inst():
            child = instance.cell_index
            counts[child] = counts.get(child, 0) + counts[index] * instance.cell_inst.size()
    return counts


def occupied_pairs(layout, counts):
    """Layer/datatype pairs with shapes in a cell under top, by layer index."""
    pairs = {}
    for layer_index in layout.layer_indexes():
        if any(not layout.cell(index).shapes(layer_index).is_empty() for index in counts):
            info = layout.get_info(layer_index)
            pairs[(info.layer, info.datatype)] = layer_index
    return pairs


def flat_polygon_count(layout, counts, layer_index):
    """Flat count of boxes, polygons and paths on one layer."""
    total = 0
    for index, placed in counts.items():
        shapes = layout.cell(index).shapes(layer_index)
        if not shapes.is_empty():
            total += placed * sum(1 for _ in shapes.each(POLYGON_SHAPES))
    return total


def layer_iterator(layout, top, pair, flags):
    layer_index = layout.find_layer(*pair)
    if layer_index is None:
        return None
    iterator = top.begin_shapes_rec(layer_index)
    iterator.shape_flags = flags
    return iterator


def xor_polygons(first, second, pair, threads):
    """Tiled XOR of one layer, merged across tiles."""
    processor = db.TilingProcessor()
    empty = db.Region()
    for name, (layout, top) in (("a", first), ("b", second)):
        iterator = layer_iterator(layout, top, pair, POLYGON_SHAPES)
        if iterator is None:
            processor.input(name, empty)
        else:
            processor.input(name, iterator)
    processor.dbu = first[0].dbu
    processor.tile_size(TILE_UM, TILE_UM)
    processor.threads = threads
    result = db.Region()
    processor.output("result", result)
    processor.queue("_output(result, a ^ b)")
    processor.execute("base-layer XOR")
    return result.merged()


def flat_texts(layout, top, pair):
    iterator = layer_iterator(layout, top, pair, db.Shapes.STexts)
    if iterator is None:
        return db.Texts()
    return db.Texts(iterator)


def text_digest(texts):
    total = 0
    for text in texts.each():
        total = (total + hash((text.string, text.x, text.y))) & 0xFFFFFFFFFFFFFFFF
    return texts.count(), total


def unmatched_texts(first, second, dbu):
    """Texts of each side that the other lacks, by string and position."""
    def keyed(texts):
        return Counter((text.string, text.x, text.y) for text in texts.each())
    only_first = keyed(first)
    only_second = keyed(second)
    common = only_first & only_second
    only_first -= common
    only_second -= common
    examples = [f"A0 only '{s}' at ({x * dbu:.3f}, {y * dbu:.3f})" for s, x, y in list(only_first)[:EXAMPLES]]
    examples += [f"B1 only '{s}' at ({x * dbu:.3f}, {y * dbu:.3f})" for s, x, y in list(only_second)[:EXAMPLES]]
    return sum(only_first.values()) + sum(only_second.values()), examples


def file_summary(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return f"{path} ({os.path.getsize(path)} bytes, sha256 {digest.hexdigest()})"


def compare(args, lines):
    tech_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.tech/klayout/tech"
    names, upper_pairs, upper_numbers, upper, stack, kit_paths = kit_layers(tech_dir)
    base_in_kit = sorted(set(names) - upper_pairs)
    log(f"kit lists {len(names)} layer/datatype pairs, {len(base_in_kit)} of them base layers")
    log(f"upper layers, not compared: {' '.join(upper)}")

    first = read_gds("A0", args.first, args.top)
    second = read_gds("B1", args.second, args.top)
    if first[0].dbu != second[0].dbu:
        raise CheckError(f"database units differ: A0 {first[0].dbu}, B1 {second[0].dbu}")
    dbu = first[0].dbu

    # Find the base layers that hold shapes under either top cell
    placements = [cell_multiplicity(layout, top) for layout, top in (first, second)]
    occupied = [occupied_pairs(layout, counts) for (layout, _), counts in zip((first, second), placements)]
    in_files = set(occupied[0]) | set(occupied[1])
    unnamed_upper = sorted(pair for pair in in_files - set(names) if pair[0] in upper_numbers)
    compared = sorted(in_files - upper_pairs - set(unnamed_upper))
    unnamed = [pair for pair in compared if pair not in names]
    if not compared:
        raise CheckError("no base layer holds shapes in either file")

    lines += [
        "Base-layer comparison",
        f"A0: {file_summary(args.first)}",
        f"B1: {file_summary(args.second)}",
        f"top cell: {args.top}, database unit {dbu} um",
        f"kit layer map: {kit_paths[0]}",
        f"kit layer properties: {kit_paths[1]}",
        f"interconnect of the map, bottom up: {' '.join(stack)}",
        f"upper layers, not compared: {' '.join(upper)}",
        f"base layers in the kit: {len(base_in_kit)} layer/datatype pairs, "
        f"{len(compared) - len(unnamed)} of them with shapes in either file",
        f"layers in the files that the kit does not name, compared as base layers: "
        f"{' '.join(f'{l}/{d}' for l, d in unnamed) or 'none'}",
        f"layers in the files that the kit does not name, on upper layer numbers, not compared: "
        f"{' '.join(f'{l}/{d}' for l, d in unnamed_upper) or 'none'}",
        "",
        f"{'layer':<8} {'name':<24} {'A0 shapes':>10} {'B1 shapes':>10} {'A0 texts':>9} {'B1 texts':>9} "
        f"{'XOR um2':>12} {'XOR polys':>9} {'texts off':>9}  result",
    ]
    log(f"comparing {len(compared)} base layers, {args.threads} threads, {TILE_UM:.0f} um tiles")

    # XOR every base layer and match its texts
    differ = 0
    details = []
    for pair in compared:
        started = time.time()
        name = names.get(pair, "not in the kit")
        label = f"{pair[0]}/{pair[1]}"
        counts = [flat_polygon_count(layout, placed, found[pair]) if pair in found else 0
                  for (layout, _), placed, found in zip((first, second), placements, occupied)]
        xor = xor_polygons(first, second, pair, args.threads)
        xor_area = xor.area() * dbu * dbu
        xor_count = xor.count()

        # Match texts by a digest, and list them only when it differs, since
        # the SRAMs hold up to 3.5 million texts on one layer
        texts = [flat_texts(*first, pair), flat_texts(*second, pair)]
        texts_off = 0
        if text_digest(texts[0]) != text_digest(texts[1]):
            texts_off, examples = unmatched_texts(texts[0], texts[1], dbu)
            details += [f"{label} {name}: {example}" for example in examples]
        if xor_count:
            box = xor.bbox()
            details.append(f"{label} {name}: XOR within ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) "
                           f"to ({box.right * dbu:.3f}, {box.top * dbu:.3f})")

        result = "same"
        if xor_count or texts_off:
            differ += 1
            result = "DIFFER"
            present = [counts[0] + texts[0].count() > 0, counts[1] + texts[1].count() > 0]
            if present != [True, True]:
                result += ", A0 only" if present[0] else ", B1 only"
        lines.append(f"{label:<8} {name:<24} {counts[0]:>10} {counts[1]:>10} {texts[0].count():>9} "
                     f"{texts[1].count():>9} {xor_area:>12.4f} {xor_count:>9} {texts_off:>9}  {result}")
        log(f"{label} {name}: shapes {counts[0]} and {counts[1]}, texts {texts[0].count()} and "
            f"{texts[1].count()}, XOR {xor_area:.4f} um2 in {xor_count} polygons, "
            f"{texts_off} texts unmatched, {result} ({time.time() - started:.1f} s)")

    if details:
        lines += ["", "Differences"] + details
    summary = f"base layers: {len(compared)} layers compared, {differ} differ"
    lines += ["", summary]
    log(summary)
    return differ


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("first", metavar="A0.gds")
    parser.add_argument("second", metavar="B1.gds")
    parser.add_argument("--top", default="ferrol_mme")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Remove an old report, so that a failed run leaves none that passes
    if args.report:
        Path(args.report).parent.mkdir(parents=True, exist_ok=True)
        Path(args.report).unlink(missing_ok=True)

    started = time.time()
    lines = []
    status = 1
    try:
        status = 1 if compare(args, lines) else 0
    except Exception as error:
        message = f"FAIL {error}"
        log(message)
        lines += ["", f"check_base_layers: {message}"]
    log(f"{'pass' if status == 0 else 'FAIL'} in {time.time() - started:.1f} s")
    if args.report:
        Path(args.report).write_text("\n".join(lines) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
