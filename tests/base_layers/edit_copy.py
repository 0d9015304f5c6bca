#!/usr/bin/env python3
"""Edited copies of a final GDS"""

import argparse
import sys

import klayout.db as db

CELL = "sky130_fd_sc_hd__inv_2"
LI1 = (67, 20)
LI1_LABEL = (67, 5)
MET1 = (68, 20)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source")
    parser.add_argument("copy")
    parser.add_argument("--change", choices=("met1", "li1", "label"), required=True)
    parser.add_argument("--top", default="ferrol_mme")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.source)
    top = layout.cell(args.top)
    dbu = layout.dbu

    # Move the first met1 shape of the top cell
    if args.change == "met1":
        shape = next(top.shapes(layout.layer(*MET1)).each())
        shape.transform(db.Trans(0, 460))
        print("edit_copy: moved the first met1 shape of the top cell up by 0.460 um")

    # Flatten the first placement of the inverter into the top cell
    instance = next((each for each in top.each_inst() if each.cell.name == CELL), None)
    if instance is None:
        sys.exit(f"edit_copy: no placement of {CELL} in {args.top}")
    box = instance.bbox()
    instance.flatten()
    print(f"edit_copy: flattened {CELL} at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f})")

    # Move one li1 shape or label of the flattened inverter
    if args.change != "met1":
        pair = LI1 if args.change == "li1" else LI1_LABEL
        text = args.change == "label"
        shape = next(each for each in top.shapes(layout.layer(*pair)).each_touching(box) if each.is_text() == text)
        offset = 100 if text else 50
        shape.transform(db.Trans(offset, 0))
        print(f"edit_copy: moved one {args.change} {'text' if text else 'shape'} of it right by {offset * dbu:.3f} um")

    layout.write(args.copy)
    print(f"edit_copy: wrote {args.copy}")


if __name__ == "__main__":
    main()
