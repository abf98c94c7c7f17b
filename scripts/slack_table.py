#!/usr/bin/env python3
"""Setup and hold slack by mode and corner from sign-off reports, as an RST table."""

import json
import sys


def slacks(path):
    """Return the worst setup and hold slack of each mode and corner, in ps."""
    with open(path) as handle:
        report = json.load(handle)
    items = report["checks"]["slack"]["items"]
    found = {}
    for item in items:
        kind, mode, corner = item["name"].split("/")
        if kind in ("setup", "hold"):
            found[(mode, corner, kind)] = 1000.0 * float(item["text"].split()[0])
    if not found:
        sys.exit(f"slack_table: no setup or hold items in {path}")
    return found


def main():
    labels = sys.argv[1::2]
    tables = [slacks(path) for path in sys.argv[2::2]]
    keys = sorted({(mode, corner) for table in tables for mode, corner, _ in table},
                  key=lambda key: (key[0], "SS TT FF".split().index(key[1])))
    header = ["Mode", "Corner"] + [f"{kind} {label} (ps)" for label in labels for kind in ("Setup", "Hold")]
    print(".. list-table::\n   :header-rows: 1\n")
    rows = [header]
    for mode, corner in keys:
        row = [mode, corner]
        for table in tables:
            for kind in ("setup", "hold"):
                value = table.get((mode, corner, kind))
                if value is None:
                    sys.exit(f"slack_table: {kind} of {mode} at {corner} is missing")
                row.append(f"{value:+.1f}")
        rows.append(row)
    for row in rows:
        print("   * - " + row[0])
        for cell in row[1:]:
            print("     - " + cell)


main()
