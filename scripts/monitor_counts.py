#!/usr/bin/env python3
"""Partition monitor counts against the locked monitor's"""

import argparse
import os
import re
import sys

COUNT_LINE = re.compile(r"^cycles (\d+), grants (\d+), SRAM pin checks (\d+)$")
RETURN_LINE = re.compile(r"^return ports: (\d+) reads \((\d+) against written lines\) and (\d+) writes checked$")
BANK_LINE = re.compile(r"^bank (\d) SRAM: (\d+) accesses \((\d+) with pins checked\), "
                       r"clock edge in (\d+) cycles and none in (\d+)$")
COUNT_NAMES = ("cycles", "grants", "pin checks", "reads", "read data", "writes")


def read_log(path):
    """Verdict, the six summary counts and the bank lines of one run, or None where a part is missing."""
    if not os.path.isfile(path):
        return None
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("- ")]
    counts = None
    returns = None
    banks = {}
    for line in lines:
        match = COUNT_LINE.match(line)
        if match:
            counts = tuple(int(value) for value in match.groups())
        match = RETURN_LINE.match(line)
        if match:
            returns = tuple(int(value) for value in match.groups())
        match = BANK_LINE.match(line)
        if match:
            bank, accesses, checked, edges, idle = (int(value) for value in match.groups())
            banks[bank] = {"accesses": accesses, "checked": checked, "edges": edges, "idle": idle}
    verdict = lines[-1] if lines else "no output"
    return {"verdict": verdict, "counts": counts + returns if counts and returns else None, "banks": banks}


def table(header, rows):
    """A reStructuredText simple table"""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Compare the partition bench's counts under the locked and the new "
                                     "monitor, and tabulate the runs of the copies.")
    parser.add_argument("folder", help="folder of the sw-monitor-check runs")
    parser.add_argument("--runs", required=True, help="run names, separated by spaces (seed=1 seed=2 ...)")
    parser.add_argument("--designs", default="rtl netlist", help="designs run with both monitors")
    parser.add_argument("--gated", default="gated", help="copy with gated SRAM clocks, run with the new monitor")
    arguments = parser.parse_args()

    runs = arguments.runs.split()
    failures = []
    if not runs:
        failures.append("no runs given")

    # Same counts under both monitors, and an edge in every cycle of every bank
    rows = []
    for design in arguments.designs.split():
        for run in runs:
            locked = read_log(os.path.join(arguments.folder, f"{design}_locked", f"{run}.log"))
            new = read_log(os.path.join(arguments.folder, f"{design}_new", f"{run}.log"))
            for monitor, result in (("locked", locked), ("new", new)):
                name = f"{design} {run} with the {monitor} monitor"
                if result is None:
                    failures.append(f"{name}: no log")
                    continue
                if result["verdict"] != "BENCH PASS":
                    failures.append(f"{name}: {result['verdict']}")
                if result["counts"] is None:
                    failures.append(f"{name}: no summary counts in the log")
                edges = idle = "-"
                if monitor == "new":
                    if sorted(result["banks"]) != [4, 5, 6, 7]:
                        failures.append(f"{name}: bank lines for {sorted(result['banks'])}, expected 4 to 7")
                    edges = sum(bank["edges"] for bank in result["banks"].values())
                    idle = sum(bank["idle"] for bank in result["banks"].values())
                    for number, bank in sorted(result["banks"].items()):
                        if bank["idle"] != 0 or bank["edges"] == 0:
                            failures.append(f"{name}: bank {number} has an edge in {bank['edges']} cycles and none "
                                            f"in {bank['idle']}")
                counts = result["counts"] or ("-",) * len(COUNT_NAMES)
                rows.append([design, run, monitor, result["verdict"], *counts, edges, idle])
            if locked and new and locked["counts"] and new["counts"] and locked["counts"] != new["counts"]:
                differing = [name for name, old, now in zip(COUNT_NAMES, locked["counts"], new["counts"]) if old != now]
                failures.append(f"{design} {run}: the monitors differ in {', '.join(differing)}")
    print("Counts with the locked and the new monitor (edge and idle cycles summed over banks 4 to 7)")
    print()
    print(table(["design", "run", "monitor", "verdict", *COUNT_NAMES, "edge cycles", "idle cycles"], rows))
    print()

    # Gated SRAM clocks: one edge for each access
    rows = []
    for run in runs:
        result = read_log(os.path.join(arguments.folder, f"{arguments.gated}_new", f"{run}.log"))
        name = f"{arguments.gated} {run}"
        if result is None:
            failures.append(f"{name}: no log")
            continue
        if result["verdict"] != "BENCH PASS":
            failures.append(f"{name}: {result['verdict']}")
        if sorted(result["banks"]) != [4, 5, 6, 7]:
            failures.append(f"{name}: bank lines for {sorted(result['banks'])}, expected 4 to 7")
        for number, bank in sorted(result["banks"].items()):
            if bank["edges"] != bank["accesses"] or bank["accesses"] == 0:
                failures.append(f"{name}: bank {number} has {bank['edges']} edge cycles for {bank['accesses']} "
                                "accesses")
            if bank["checked"] != bank["accesses"]:
                failures.append(f"{name}: bank {number} had its pins checked at {bank['checked']} of "
                                f"{bank['accesses']} accesses")
            rows.append([run, number, bank["accesses"], bank["edges"], bank["idle"], bank["checked"]])
    print(f"Copy with gated SRAM clocks ({arguments.gated}), new monitor")
    print()
    print(table(["run", "bank", "accesses", "edge cycles", "idle cycles", "accesses with pins checked"], rows))
    print()

    # Verdict and first message of every run, as the make include judged them
    results = os.path.join(arguments.folder, "results.txt")
    if os.path.isfile(results):
        with open(results) as handle:
            rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        print("Every run, with the message of each failure")
        print()
        print(table(["bench", "run", "verdict", "judged", "first message"], rows))
        print()
    else:
        failures.append(f"no {results}")

    for failure in failures:
        print(f"monitor_counts: {failure}")
    if failures:
        print("monitor_counts: FAIL")
        sys.exit(1)
    print("monitor_counts: PASS")


if __name__ == "__main__":
    main()
