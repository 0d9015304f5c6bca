#!/usr/bin/env python3
"""Test layouts for the base-layer check"""

import sys
from pathlib import Path

import klayout.db as db

TOP = "base_layers_test"
NWELL = (64, 20)
DIFF = (65, 20)
POLY = (66, 20)
LICON1 = (66, 44)
LI1 = (67, 20)
LI1_LABEL = (67, 5)
MCON = (67, 44)
MET1 = (68, 20)


def box(cell, layout, pair, left, bottom, right, top):
    cell.shapes(layout.layer(*pair)).insert(db.DBox(left, bottom, right, top))


def inverter(layout):
    """One cell with every layer up to met1."""
    cell = layout.create_cell("inv")
    box(cell, layout, NWELL, -0.19, 1.30, 1.57, 2.91)
    box(cell, layout, DIFF, 0.31, 0.24, 1.06, 0.89)
    box(cell, layout, DIFF, 0.31, 1.49, 1.06, 2.48)
    box(cell, layout, POLY, 0.53, 0.10, 0.68, 2.63)
    box(cell, layout, LICON1, 0.82, 0.39, 0.99, 0.56)
    box(cell, layout, LI1, 0.80, 0.26, 1.02, 2.46)
    box(cell, layout, MCON, 0.83, 1.61, 1.00, 1.78)
    box(cell, layout, MET1, 0.77, 1.55, 1.06, 1.84)
    cell.shapes(layout.layer(*LI1_LABEL)).insert(db.DText("Y", db.DTrans(0.91, 1.70)))
    return cell


def block(flatten_one=False, met1_added=False, strap_shift=0.0):
    """Top cell of a row of inverters with a li1 strap and a met1 route."""
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell(TOP)
    cell = inverter(layout)
    for index in range(4):
        top.insert(db.DCellInstArray(cell.cell_index(), db.DTrans(1.38 * index, 0.0)))
    box(top, layout, LI1, 0.0, -0.24 + strap_shift, 5.52, strap_shift)
    box(top, layout, MET1, 0.77, 2.00, 4.90, 2.14)
    if met1_added:
        box(top, layout, MET1, 0.77, 2.40, 4.90, 2.54)

    # Flatten one placement, so that only the hierarchy changes below mcon
    if flatten_one:
        instance = next(top.each_inst())
        instance.flatten()
    return layout


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    cases = {
        "a0.gds": block(),
        "met1.gds": block(flatten_one=True, met1_added=True),
        "li1.gds": block(strap_shift=-0.05),
    }
    for name, layout in cases.items():
        layout.write(str(out / name))
        print(f"make_pairs: wrote {out / name}")


if __name__ == "__main__":
    main()
