#!/usr/bin/env python3
"""Partition budgets from both levels' pin slacks

The partition's table holds each port's worst slack against its current
budget, and the top's the worst slack through the same pin of u_sw, whose
timing view carries the partition's inside. For each pin the top's own delay
is then the budget plus the inside slack less the top's slack. For each group
of pins this prints the most the top needs, the least the inside keeps, the
budget that splits the group's flat margin evenly, and both margins at the
budget that the constraints give.
"""

import argparse
import csv
import re
import sys
from collections import defaultdict

SKIPPED = {"clk", "scan_en", "test_mode"}


def read_table(path, strip_instance):
    slacks = {}
    with open(path) as table:
        reader = csv.DictReader(table, delimiter="\t")
        if reader.fieldnames != ["pin", "direction", "slack_ps"]:
            sys.exit(f"boundary_budgets: {path} has columns {reader.fieldnames}")
        for row in reader:
            pin = row["pin"]
            if strip_instance:
                if not pin.startswith("u_sw/"):
                    sys.exit(f"boundary_budgets: {path} has a pin outside u_sw: {pin}")
                pin = pin[len("u_sw/"):]
            try:
                slacks[pin] = (row["direction"], float(row["slack_ps"]))
            except ValueError:
                sys.exit(f"boundary_budgets: can't read the slack of {pin} in {path}")
    return slacks


def read_budgets(path):
    text = open(path).read()
    budgets = {}
    for direction, command in (("input", "set_input_delay"), ("output", "set_output_delay")):
        values = re.findall(command + r" \{\*\}\$\w+ -max ([0-9.]+)", text)
        if len(set(values)) != 1:
            sys.exit(f"boundary_budgets: expected one -max {command} budget in {path}, found {values}")
        budgets[direction] = float(values[0])
    return budgets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("partition", help="pin slacks of the partition alone")
    parser.add_argument("top", help="pin slacks of u_sw at the top")
    parser.add_argument("--constraints", required=True, help="the partition's boundary constraints")
    args = parser.parse_args()

    inside = read_table(args.partition, False)
    top = read_table(args.top, True)
    budgets = read_budgets(args.constraints)
    print(f"budgets kept by the top: inputs {budgets['input']:.0f} ps, outputs {budgets['output']:.0f} ps")

    groups = defaultdict(list)
    for pin, (direction, inside_slack) in inside.items():
        if pin in SKIPPED:
            continue
        if pin not in top:
            sys.exit(f"boundary_budgets: {pin} has a slack in the partition but none at the top")
        budget = budgets[direction]
        top_slack = top[pin][1]
        top_delay = budget + inside_slack - top_slack
        group = re.sub(r"\[\d+\]$", "", pin)
        groups[(direction, group)].append((pin, inside_slack, top_slack, top_delay))

    header = ["Direction", "Pins", "Pins n", "Flat worst", "Top needs", "Inside keeps", "Even split",
              "Top margin", "Inside margin"]
    rows = []
    for (direction, group), items in sorted(groups.items()):
        budget = budgets[direction]
        top_needs = max(item[3] for item in items)
        inside_worst = min(item[1] for item in items)
        flat_worst = min(item[2] for item in items)
        even = (top_needs + inside_worst + budget) / 2
        rows.append([direction, group, str(len(items)), f"{flat_worst:.1f}", f"{top_needs:.1f}",
                     f"{inside_worst:.1f}", f"{even:.0f}", f"{budget - top_needs:.1f}", f"{inside_worst:.1f}"])
    widths = [max(len(row[i]) for row in [header] + rows) for i in range(len(header))]
    for row in [header] + rows:
        print("  ".join(cell.ljust(widths[i]) for i, cell in enumerate(row)))
    worst_top = min(float(row[7]) for row in rows)
    worst_inside = min(float(row[8]) for row in rows)
    print(f"worst margin at these budgets: top {worst_top:.1f} ps, inside {worst_inside:.1f} ps")


if __name__ == "__main__":
    main()
