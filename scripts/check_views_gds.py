#!/usr/bin/env python3
"""Layout view check"""

import argparse
import re
import sys
import time
from pathlib import Path

import klayout.db as db

# Drawing layers that only a real cell layout has
DEVICE_LAYERS = {"diff": (65, 20), "poly": (66, 20)}


class Parser(argparse.ArgumentParser):
    def error(self, message):
        log(f"FAIL {message}")
        sys.exit(1)


def log(message):
    print(f"check_views_gds: {message}", flush=True)


def abstract_size(path, top):
    """Width and height of the top macro in the abstract, in um."""
    macro = None
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if fields[:1] == ["MACRO"]:
            macro = fields[1]
        elif macro == top and fields[:1] == ["SIZE"] and len(fields) >= 4:
            return float(fields[1]), float(fields[3])
    return None


def instance_counts(path, masters):
    """Instances of each master in the netlist."""
    counts = dict.fromkeys(masters, 0)
    pattern = re.compile(r"^\s*(\S+)\s")
    with open(path) as netlist:
        for line in netlist:
            match = pattern.match(line)
            if match and match.group(1) in counts:
                counts[match.group(1)] += 1
    return counts


def has_shapes(layout, cell, layer):
    index = layout.find_layer(*layer)
    return index is not None and not cell.begin_shapes_rec(index).at_end()


def main():
    parser = Parser(description=__doc__)
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--top", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="SRAM masters that the layout must hold")
    args = parser.parse_args()
    started = time.time()

    views = Path(args.views)
    gds_path = views / f"{args.top}.gds"
    lef_path = views / f"{args.top}.lef"
    netlist_path = views / f"{args.top}.v"
    for path in (gds_path, lef_path, netlist_path):
        if not path.exists():
            log(f"FAIL {path} is missing")
            return 1

    log(f"reading {gds_path}")
    layout = db.Layout()
    try:
        layout.read(str(gds_path))
    except RuntimeError as error:
        log(f"FAIL {gds_path} does not read: {error}")
        return 1
    failures = 0

    def verdict(name, ok, detail):
        nonlocal failures
        log(f"{'pass' if ok else 'FAIL'} {name}: {detail}")
        failures += not ok

    # One top cell, named after the block
    tops = [cell.name for cell in layout.top_cells()]
    verdict("top", tops == [args.top], f"top cells {', '.join(tops) or 'none'}")
    top = layout.cell(args.top)
    if top is None:
        log(f"FAIL no cell {args.top}, {time.time() - started:.0f} s")
        return 1

    # Bounding box against the die of the abstract
    size = abstract_size(lef_path, args.top)
    box = top.dbbox()
    if size is None:
        verdict("die", False, f"{lef_path} gives no size for {args.top}")
    else:
        die = db.DBox(0, 0, *size)
        verdict("die", box == die,
                f"bounding box ({box.left:.3f}, {box.bottom:.3f}) to ({box.right:.3f}, {box.top:.3f}) um, "
                f"die of the abstract {size[0]:.3f} x {size[1]:.3f} um")

    # SRAMs as real layout, as many as the netlist holds
    counts = instance_counts(netlist_path, args.macros)
    problems = []
    found = []
    for master in args.macros:
        cell = layout.cell(master)
        placed = sum(1 for instance in top.each_inst() if instance.cell.name == master)
        if cell is None:
            problems.append(f"{master} is not in the layout")
            continue
        lacking = [name for name, layer in DEVICE_LAYERS.items() if not has_shapes(layout, cell, layer)]
        if lacking:
            problems.append(f"{master} has no {' or '.join(lacking)} shapes")
        if placed != counts[master] or placed == 0:
            problems.append(f"{master} is placed {placed} times, the netlist has {counts[master]}")
        found.append(f"{placed} of {master} ({cell.dbbox().width():.2f} x {cell.dbbox().height():.2f} um)")
    verdict("srams", not problems, "; ".join(problems) if problems else f"{', '.join(found)}, each with diffusion and poly")

    # No empty cell under the top
    empty = [layout.cell(index).name for index in top.called_cells() if layout.cell(index).bbox().empty()]
    verdict("cells", not empty,
            f"{len(empty)} empty cells, first {empty[0]}" if empty else f"all {len(top.called_cells())} cells under {args.top} hold shapes")

    seconds = time.time() - started
    if failures:
        log(f"FAIL {failures} of 4 items, {seconds:.0f} s")
        return 1
    log(f"pass all 4 items, {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
