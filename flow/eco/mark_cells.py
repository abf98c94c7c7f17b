#!/usr/bin/env python3
"""Draw a box round each cell of an ECO on a picture of a layout window."""

# Usage: mark_cells.py DEF PATTERN "X0 Y0 X1 Y1" IN.png OUT.png LEF...
# PATTERN is a regular expression that matches the start of the cells' names. The window is in microns, as
# the picture was drawn. Cell sizes come from the LEFs.

import re
import subprocess
import sys


def cell_sizes(lef_paths):
    """Return the width and height of each macro in the LEFs."""
    sizes = {}
    for path in lef_paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


def main():
    def_path, pattern_text, window, image_in, image_out = sys.argv[1:6]
    wanted = re.compile(pattern_text)
    sizes = cell_sizes(sys.argv[6:])
    x0, y0, x1, y1 = (float(value) for value in window.split())
    units = None
    cells = []
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            match = pattern.match(line)
            if match and wanted.match(match.group(1)):
                cells.append((match.group(1), match.group(2), int(match.group(3)), int(match.group(4))))
    if units is None or not cells:
        sys.exit(f"mark_cells: no units or no cell matching {pattern_text} in {def_path}")
    width, height = (int(value) for value in subprocess.check_output(
        ["identify", "-format", "%w %h", image_in], text=True).split())
    draws = []
    for name, master, x, y in cells:
        if master not in sizes:
            sys.exit(f"mark_cells: no size for {master}")
        left = (x / units - x0) / (x1 - x0) * width
        right = (x / units + sizes[master][0] - x0) / (x1 - x0) * width
        top = (y1 - y / units - sizes[master][1]) / (y1 - y0) * height
        bottom = (y1 - y / units) / (y1 - y0) * height
        draws += ["-draw", f"rectangle {left - 3:.0f},{top - 3:.0f} {right + 3:.0f},{bottom + 3:.0f}"]
        print(f"mark_cells: {name} ({master}) at {x / units:.3f} {y / units:.3f} um")
    subprocess.check_call(["convert", image_in, "-fill", "none", "-stroke", "white", "-strokewidth", "4"]
                          + draws + [image_out])


main()
