#!/usr/bin/env python3
"""Cell contacts with M1 beside all four of their sides

A contact (V0) must meet the edges of the M1 over it on two opposite sides, so
that the metal is exactly as wide as the contact across the metal's length.
The router can widen M1 over a cell's contact with patches where it lands two
vias close together on one pin, and the sign-off deck's rule on that width
(V0.M1.AUX.3) is one that the router does not know.

This check reads the whole layout (every window, not a sample), flattens the
contacts and M1 of every cell, and lists each contact that has M1 beside it on
all four sides, so that no M1 edge meets it anywhere. It names the placed cell
under each one where the DEF and the cells' LEFs are given, and fails if it
finds one, if either layer is empty or if the top cell is missing.
"""

import argparse
import re
import sys

try:
    import klayout.db as kdb
except ImportError:
    import pya as kdb

V0 = (18, 0)
M1 = (19, 0)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def arguments():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="top cell of the layout")
    parser.add_argument("--def", dest="def_file", help="the layout's DEF, to name the cell under each contact")
    parser.add_argument("--lef", action="append", default=[], help="cell LEF, once for each file (with --def)")
    parser.add_argument("--report", help="write the contacts found to this file as well")
    return parser.parse_args()


def read_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and words[0] == "MACRO":
                    master = words[1]
                elif master and words and words[0] == "SIZE":
                    sizes[master] = (float(words[1]), float(words[3]))
                    master = None
    return sizes


def read_cells(def_file, sizes):
    """Placed cells of the DEF as (name, master, box in um)"""
    units = None
    cells = []
    section = None
    with open(def_file) as handle:
        for line in handle:
            if units is None:
                found = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if found:
                    units = int(found.group(1))
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("END COMPONENTS"):
                break
            if section == "components":
                found = COMPONENT.match(line)
                if found and found.group(2) in sizes:
                    name, master = found.group(1), found.group(2)
                    x, y = int(found.group(3)) / units, int(found.group(4)) / units
                    width, height = sizes[master]
                    cells.append((name, master, x, y, x + width, y + height))
    if units is None:
        raise ValueError("no units in the DEF")
    return cells


def main():
    args = arguments()
    layout = kdb.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        print(f"contact-width: no cell {args.top} in {args.gds}")
        print("contact_width: FAIL")
        return 1
    dbu = layout.dbu
    contacts = kdb.Region(top.begin_shapes_rec(layout.layer(*V0)))
    contacts.merge()
    metal = kdb.Region(top.begin_shapes_rec(layout.layer(*M1)))
    metal.merge()
    if contacts.is_empty() or metal.is_empty():
        print(f"contact-width: no shapes on V0 or M1 in {args.top}")
        print("contact_width: FAIL")
        return 1

    # A strip one database unit wide beside each side of each contact; the
    # part of it where no M1 lies is where an M1 edge meets the contact
    # (contacts lie further apart than that, so the strips of two never meet)
    met = kdb.Region()
    for dx, dy in ((-1, 0), (1, 0), (0, -1), (0, 1)):
        met += (contacts.moved(dx, dy) - contacts) - metal
    found = contacts.not_interacting(met)

    cells = []
    if args.def_file:
        cells = read_cells(args.def_file, read_sizes(args.lef))
    lines = []
    for polygon in found.each():
        box = polygon.bbox()
        x, y = box.center().x * dbu, box.center().y * dbu
        owner = "-"
        for name, master, x0, y0, x1, y1 in cells:
            if x0 <= x <= x1 and y0 <= y <= y1:
                owner = f"{name} {master}"
                break
        lines.append(f"contact ({x:.3f}, {y:.3f}) {owner}")
    summary = f"contact-width: {len(lines)} of {contacts.count()} contacts in {args.top} have M1 beside all four sides"
    verdict = "contact_width: " + ("FAIL" if lines else "PASS")
    print(summary)
    for line in lines:
        print(line)
    print(verdict)
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join([summary] + lines + [verdict]) + "\n")
    return 1 if lines else 0


if __name__ == "__main__":
    sys.exit(main())
