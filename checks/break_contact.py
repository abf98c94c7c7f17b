#!/usr/bin/env python3
"""Layout with M1 drawn round one cell contact"""

import argparse
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb


def arguments():
    parser = argparse.ArgumentParser(description="Write a copy of a layout with an M1 box 10 nm wider than one cell "
                                     "contact on every side, drawn in the top cell over the contact nearest to a point.")
    parser.add_argument("gds")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    parser.add_argument("--near", default="24.3,44.0", help="x,y in um")
    return parser.parse_args()


def main():
    args = arguments()
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"break_contact: no cell {args.top} in {args.gds}")
        return 1
    x, y = (float(value) / layout.dbu for value in args.near.split(","))
    window = kdb.Box(int(x) - 4000, int(y) - 4000, int(x) + 4000, int(y) + 4000)
    contacts = kdb.Region(top.begin_shapes_rec_touching(layout.layer(18, 0), window)) & kdb.Region(window)
    if contacts.is_empty():
        print(f"break_contact: no contact within 1 um of {args.near}")
        return 1
    box = min((polygon.bbox() for polygon in contacts.each()),
              key=lambda box: (box.center().x - x) ** 2 + (box.center().y - y) ** 2)
    top.shapes(layout.layer(19, 0)).insert(box.enlarged(40, 40))
    layout.write(args.output)
    print(f"break_contact: M1 drawn round the contact at ({box.center().x * layout.dbu:.3f}, "
          f"{box.center().y * layout.dbu:.3f}) um")
    return 0


if __name__ == "__main__":
    sys.exit(main())
