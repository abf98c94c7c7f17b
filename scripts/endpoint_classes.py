#!/usr/bin/env python3
"""Endpoint classes of a slack table

Reads the table that flow/endpoint_slack.tcl writes and sorts every endpoint
into a path class by its start and end names. Prints one row a class with its
count, worst slack, total negative slack and the worst path's depth, fanout
and wire length. Fails on a row it can't parse or a class that matches nothing.
"""

import argparse
import csv
import re
import sys

# Path classes
# The first rule that matches both names wins, so the narrow ones come first.
# Names are flat: instance paths joined by dots, registers with their pin.
TOP_RULES = [
    ("scan ports, functional mode", r"^scan_in", r".*"),
    ("scan ports, functional mode", r".*", r"^scan_out"),
    ("APB crossing bounds", r"^(u_apb\.|psel|penable|pwrite|paddr|pwdata|pstrb|pprot|presetn|rst_n$|u_apb_reset)", r".*"),
    ("APB crossing bounds", r"^u_regs\.(ack_q|rdata_q|error_q)", r"^(u_apb\.|prdata|pready|pslverr)"),
    ("APB crossing bounds", r".*", r"^(prdata|pready|pslverr)"),
    ("engine port inputs", r"^eng\d_req_", r".*"),
    ("engine port outputs", r".*", r"^eng\d_(req_ready|rsp_)"),
    ("power handshake", r"^sw_pwr_ack", r".*"),
    ("power handshake", r".*", r"^sw_pwr_req"),
    ("partition boundary", r"^u_sw/", r".*"),
    ("partition boundary", r".*", r"^u_sw/"),
    ("page-table read", r"^u_walk\.u_table_[ab]\.(u_macro|u_sram)", r".*"),
    ("walk into the page-table pins", r".*", r"^u_walk\.u_table_[ab]\."),
    ("SRAM read into the return path", r"^u_bank\d\.u_sram", r".*"),
    ("return path into the response", r"^(u_bank\d\.rdata_q|gen_port\[\d\]\.u_port\.track_)", r"^gen_port\[\d\]\.u_port\.rsp_"),
    ("bank arbitration and crossbar", r".*", r"^(u_arb|gen_arb|u_bank\d)"),
    ("bank arbitration and crossbar", r"^(u_arb|gen_arb)", r".*"),
    ("shootdown compare", r"^u_alloc\.(shoot|u_page|page_q|gen_shoot)", r"^gen_port\[\d\]\.u_port\."),
    ("translation lookup", r"^gen_port\[\d\]\.u_port\.", r"^gen_port\[\d\]\.u_port\.(t_|u_tcache|gen_slot|queue|tag_head|issue|ready_q|count_)"),
    ("port into the allocator or walk", r"^gen_port\[\d\]\.u_port\.", r"^(u_alloc|u_walk)\."),
    ("allocator or walk into the ports", r"^(u_alloc|u_walk)\.", r"^gen_port\[\d\]\.u_port\."),
    ("allocator", r"^u_alloc\.", r"^u_alloc\."),
    ("walk", r"^u_walk\.", r"^(u_walk|u_alloc)\."),
    ("allocator into the walk", r"^u_alloc\.", r"^u_walk\."),
    ("register file", r".*", r"^u_regs\."),
    ("register file", r"^u_regs\.", r".*"),
    ("power sequencer and clamps", r".*", r"^(u_power_seq|u_clamp)"),
    ("power sequencer and clamps", r"^(u_power_seq|u_clamp)", r".*"),
]

PARTITION_RULES = [
    ("scan ports, functional mode", r"^scan_in", r".*"),
    ("scan ports, functional mode", r".*", r"^scan_out"),
    ("partition inputs", r"^(p\d_issue_|bank_grant_q|rst_n)", r".*"),
    ("SRAM read into the return path", r"^u_bank\d\.u_sram", r".*"),
    ("partition outputs", r".*", r"^p\d_return_data"),
    ("bank registers into the SRAM pins", r"^u_bank\d\.", r"^u_bank\d\.u_sram"),
    ("bank registers", r"^u_bank\d\.", r"^u_bank\d\."),
]


def classify(rules, start, end):
    for name, start_pattern, end_pattern in rules:
        if re.search(start_pattern, start) and re.search(end_pattern, end):
            return name
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("table", help="slack table of flow/endpoint_slack.tcl")
    parser.add_argument("--level", choices=["jessamine_pbuf", "pbuf_sw"], required=True)
    parser.add_argument("--rst", action="store_true", help="print an RST list table")
    parser.add_argument("--worst", type=int, default=0, help="also list this many worst paths a class")
    args = parser.parse_args()
    rules = TOP_RULES if args.level == "jessamine_pbuf" else PARTITION_RULES

    classes = {}
    unmatched = []
    with open(args.table) as table:
        reader = csv.DictReader(table, delimiter="\t")
        expected = ["endpoint", "startpoint", "slack_ps", "cells", "max_fanout", "wire_um", "skew_ps"]
        if reader.fieldnames != expected:
            sys.exit(f"endpoint_classes: {args.table} has columns {reader.fieldnames}, expected {expected}")
        for row in reader:
            try:
                slack = float(row["slack_ps"])
                cells = int(row["cells"])
                fanout = int(row["max_fanout"])
                wire = float(row["wire_um"])
            except (TypeError, ValueError):
                sys.exit(f"endpoint_classes: can't read row {row}")
            name = classify(rules, row["startpoint"], row["endpoint"])
            if name is None:
                unmatched.append(row)
                continue
            classes.setdefault(name, []).append((slack, cells, fanout, wire, row["startpoint"], row["endpoint"]))

    if unmatched:
        for row in unmatched[:20]:
            print(f"unmatched: {row['startpoint']} -> {row['endpoint']} {row['slack_ps']} ps", file=sys.stderr)
        sys.exit(f"endpoint_classes: {len(unmatched)} endpoints fit no class")

    order = sorted(classes, key=lambda name: min(item[0] for item in classes[name]))
    header = ["Class", "Endpoints", "Worst (ps)", "TNS (ps)", "Worst path cells", "Fanout", "Wire (um)"]
    rows = []
    for name in order:
        items = sorted(classes[name])
        worst = items[0]
        rows.append([name, str(len(items)), f"{worst[0]:.1f}", f"{sum(item[0] for item in items if item[0] < 0):.0f}",
                     str(worst[1]), str(worst[2]), f"{worst[3]:.0f}"])
    total = sum(len(items) for items in classes.values())
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        for row in [header] + rows:
            print("   * - " + "\n     - ".join(row))
    else:
        widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
        for row in [header] + rows:
            print("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)))
    print(f"\n{total} endpoints in {len(classes)} classes")
    if args.worst:
        for name in order:
            print(f"\n{name}")
            for item in sorted(classes[name])[:args.worst]:
                print(f"  {item[0]:8.1f} ps  {item[1]:3d} cells  fanout {item[2]:3d}  {item[3]:6.0f} um  {item[4]} -> {item[5]}")


if __name__ == "__main__":
    main()
