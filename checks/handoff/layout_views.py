#!/usr/bin/env python3
"""Hand-off GDS and LEF read back in KLayout"""

import argparse
import os
import sys
import tomllib

import klayout.db as db

CHECK = "layout_views"
SUPPLIES = ("VDD", "VDD_SW", "VSS")
BLACK_BOXES = ("fakeram_256x128", "fakeram7_256x32")


def arguments():
    parser = argparse.ArgumentParser(description="Read the hand-off GDS and LEF back and check their pins.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--sources", required=True, help="power_sources.toml of the top floorplan")
    parser.add_argument("--top", default="jessamine_pbuf")
    parser.add_argument("--partition", default="pbuf_sw")
    return parser.parse_args()


def platform_options():
    """Load options of the platform's technology, with its layer map and pin layers."""
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    technology = db.Technology()
    technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
    options = technology.load_layout_options
    options.lefdef_config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
    options.lefdef_config.read_lef_with_def = False
    options.lefdef_config.pin_property_name = 1
    return options


def texts(cell, layout, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return []
    return [shape.text for shape in cell.shapes(index).each() if shape.is_text()]


def check_gds(options, failures):
    print(f"{CHECK}: reading {options.gds}")
    layout = db.Layout()
    layout.read(options.gds)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [options.top]:
        failures.append(f"GDS top cells are {tops}, not {options.top} alone")
        return None
    top = layout.cell(options.top)
    box = top.dbbox()
    print(f"{CHECK}: GDS {options.top} spans {box.width():.3f} x {box.height():.3f} um")

    # The partition must be merged in as drawn, not as its abstract
    partitions = [instance for instance in top.each_inst() if instance.cell.name == options.partition]
    if len(partitions) != 1:
        failures.append(f"GDS places {len(partitions)} instances of {options.partition}, not one")
    else:
        partition = partitions[0].cell
        children = partition.child_instances()
        print(f"{CHECK}: GDS {options.partition} placed at {partitions[0].dcplx_trans.disp} "
              f"with {children} cell instances")
        if children < 1000:
            failures.append(f"GDS {options.partition} holds {children} cell instances, so its layout is not merged")

    # Only the SRAMs may stay empty, since the platform has no layout of them
    empty = sorted({layout.cell(index).name for index in top.called_cells() if layout.cell(index).is_empty()})
    boxes = [name for name in empty if name in BLACK_BOXES]
    others = [name for name in empty if name not in BLACK_BOXES]
    print(f"{CHECK}: GDS black boxes: {', '.join(boxes) if boxes else 'none'}")
    if others:
        failures.append(f"GDS cells without shapes: {', '.join(others[:5])}")

    # Each supply needs its label on an M9 pin shape
    pins = db.Region(top.shapes(layout.find_layer(90, 251))) if layout.find_layer(90, 251) is not None else db.Region()
    labels = texts(top, layout, 90, 2)
    for supply in SUPPLIES:
        found = [text for text in labels if text.string == supply]
        on_pin = [text for text in found if pins.interacting(db.Region(db.Box(text.x - 1, text.y - 1,
                                                                               text.x + 1, text.y + 1))).count()]
        print(f"{CHECK}: GDS label {supply}: {len(found)} on M9, {len(on_pin)} on an M9 pin")
        if not on_pin:
            failures.append(f"GDS has no {supply} label on an M9 pin")
    return layout


def check_lef(options, failures, sources):
    print(f"{CHECK}: reading {options.lef}")
    layout = db.Layout()
    layout.read(options.lef, platform_options())
    cell = layout.cell(options.top)
    if cell is None:
        failures.append(f"LEF has no macro {options.top}")
        return None
    box = cell.dbbox()
    print(f"{CHECK}: LEF {options.top} spans {box.width():.3f} x {box.height():.3f} um")

    # Gather the M9 pin shapes of each supply
    index = layout.find_layer(90, 251)
    shapes = {supply: [] for supply in SUPPLIES}
    if index is not None:
        for shape in cell.shapes(index).each():
            name = shape.property(1)
            if name in shapes:
                shapes[name].append(shape.dbox)
    labels = {text.string for text in texts(cell, layout, 90, 2)}

    # Each supply pin must lie exactly at its bump sites
    for supply in SUPPLIES:
        points = [(x, y) for layer, x, y in sources.get(supply, []) if layer == "M9"]
        boxes = shapes[supply]
        fed = [point for point in points if any(box.contains(db.DPoint(*point)) for box in boxes)]
        stray = [box for box in boxes if not any(box.contains(db.DPoint(*point)) for point in points)]
        print(f"{CHECK}: LEF pin {supply}: {len(boxes)} M9 shapes, {len(fed)} of {len(points)} bump feed points covered")
        if supply not in labels or not boxes:
            failures.append(f"LEF has no {supply} pin on M9")
            continue
        if len(fed) != len(points):
            failures.append(f"LEF pin {supply} misses {len(points) - len(fed)} bump feed points")
        if stray:
            failures.append(f"LEF pin {supply} has {len(stray)} shapes away from its bumps, first at {stray[0]}")

    # Count the signal pins
    signals = set()
    for layer in range(1, 100):
        signals |= {text.string for text in texts(cell, layout, layer, 2)}
    signals -= set(SUPPLIES)
    print(f"{CHECK}: LEF holds {len(signals)} signal pins")
    return box, signals


def main():
    options = arguments()
    failures = []
    for path in (options.gds, options.lef, options.sources):
        if not os.path.isfile(path):
            print(f"FAIL: missing input {path}")
            print(f"{CHECK}: FAIL")
            return 1
    with open(options.sources, "rb") as handle:
        sources = tomllib.load(handle).get("sources", {})

    layout = check_gds(options, failures)
    lef = check_lef(options, failures, sources)

    # The GDS must match the LEF in size and carry a label for each signal pin
    if layout is not None and lef is not None:
        lef_box, signals = lef
        top = layout.cell(options.top)
        gds_box = top.dbbox()
        if abs(gds_box.width() - lef_box.width()) > 0.001 or abs(gds_box.height() - lef_box.height()) > 0.001:
            failures.append(f"GDS spans {gds_box}, LEF {lef_box}")
        gds_labels = set()
        for layer in range(1, 100):
            gds_labels |= {text.string for text in texts(top, layout, layer, 2)}
        unlabelled = sorted(signals - gds_labels)
        print(f"{CHECK}: {len(signals) - len(unlabelled)} of {len(signals)} LEF signal pins labelled in the GDS")
        if unlabelled:
            failures.append(f"GDS has no label for {len(unlabelled)} LEF pins, first {unlabelled[0]}")

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{CHECK}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
