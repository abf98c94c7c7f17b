#!/usr/bin/env python3
"""Clock latency tables of both clocks"""

import argparse
import json
import os
import sys

from session_log import SessionError, number, read_results

CHECK = "clock_latency"
CLOCKS = ["clk", "pclk"]
GROUPS = ["flops", "top", "partition", "macro"]


def arguments():
    parser = argparse.ArgumentParser(description="Tabulate the clock latency sessions of every mode and corner.")
    parser.add_argument("folder", help="folder of the session logs, MODE_CORNER.log")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--stopped-modes", nargs="*", default=[], help="modes that stop the partition's clock")
    parser.add_argument("--report", help="the top's sign-off report.json, whose mean arrivals are shown beside")
    return parser.parse_args()


def signoff_arrivals(path):
    """The top's own mean clock arrivals in ps by clock, mode and corner, or an empty table."""
    if not path or not os.path.isfile(path):
        print(f"note: no sign-off report at {path}, so its mean arrivals are not shown")
        return {}
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    arrivals = {name: 1000.0 * value for name, value in figures.items() if name.startswith("clock_arrival_")}
    if not arrivals:
        print(f"note: {path} holds no clock arrivals, so they are not shown")
    return arrivals


def session(path):
    """Per clock: pin arrival and slew, counts of lost and stopped edges, and each group's figures."""
    results = read_results(path, ["unannotated", "pin", "unclocked", "stopped", "falling", "group"])
    clocks = {name: {"groups": {}} for name in CLOCKS}
    for key in ("pin", "unclocked", "stopped", "falling", "group"):
        for words in results[key]:
            if not words or words[0] not in clocks:
                raise SessionError(f"{path}: the result {key} {' '.join(words)} names no known clock")
            clock = clocks[words[0]]
            values = words[1:]
            if key == "pin":
                if len(values) != 2:
                    raise SessionError(f"{path}: cannot read the result pin {' '.join(words)}")
                clock["pin_arrival"], clock["pin_slew"] = (number(path, key, word) for word in values)
            elif key == "stopped":
                if len(values) != 2:
                    raise SessionError(f"{path}: cannot read the result stopped {' '.join(words)}")
                clock["stopped"], clock["stopped_outside"] = (int(number(path, key, word)) for word in values)
            elif key in ("unclocked", "falling"):
                clock[key] = int(number(path, key, values[0]))
            else:
                group = values[0]
                figures = values[1:]
                if figures == ["0"]:
                    clock["groups"][group] = None
                    continue
                if len(figures) != 5:
                    raise SessionError(f"{path}: cannot read the result group {' '.join(words)}")
                count = int(number(path, key, figures[0]))
                earliest, latest, mean, late = (number(path, key, word) for word in figures[1:])
                clock["groups"][group] = {"count": count, "earliest": earliest, "latest": latest, "mean": mean,
                                          "late": late, "skew": latest - earliest}
    for name, clock in clocks.items():
        missing = [key for key in ("pin_arrival", "unclocked", "stopped", "falling") if key not in clock]
        missing += [f"group {group}" for group in GROUPS if group not in clock["groups"]]
        if missing:
            raise SessionError(f"{path}: no result for {name}: {', '.join(missing)}")
    unannotated = int(number(path, "unannotated", results["unannotated"][0][0]))
    return unannotated, clocks


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    options = arguments()
    arrivals = signoff_arrivals(options.report)
    failures = []
    rows = []
    for mode in options.modes:
        for corner in options.corners:
            path = os.path.join(options.folder, f"{mode}_{corner}.log")
            print(f"{CHECK}: reading {path}")
            try:
                unannotated, clocks = session(path)
            except SessionError as error:
                failures.append(str(error))
                rows.append((mode, corner, None))
                continue

            name = f"{mode} {corner}"
            if unannotated:
                failures.append(f"{name}: {unannotated} loaded nets have no parasitics")
            for clock_name, clock in clocks.items():
                if clock["falling"]:
                    failures.append(f"{name}: {clock['falling']} registers take the falling edge of {clock_name} "
                                    "and are not measured")
                if clock["unclocked"]:
                    failures.append(f"{name}: {clock['unclocked']} registers have no rising edge of {clock_name}")
                if clock["stopped_outside"]:
                    failures.append(f"{name}: {clock_name} is stopped at {clock['stopped_outside']} registers "
                                    "outside u_sw")
                if clock["stopped"] and mode not in options.stopped_modes:
                    failures.append(f"{name}: {clock_name} is stopped at {clock['stopped']} registers")
                if clock["groups"]["flops"] is None:
                    failures.append(f"{name}: no flip-flop on {clock_name}")
            rows.append((mode, corner, clocks))

    # Print one table for each clock
    for clock_name in CLOCKS:
        print()
        print(f"{clock_name}: clock arrival at the registers from the {clock_name} pin (ps)")
        print(f"{'mode':<12}{'corner':<8}{'flops':>7}{'mean':>8}{'min':>8}{'max':>8}{'skew':>7}{'late':>8}"
              f"{'top mean':>10}{'u_sw mean':>11}{'SRAM min':>10}{'SRAM max':>10}{'sign-off':>10}{'pin slew':>10}")
        for mode, corner, clocks in rows:
            if clocks is None:
                print(f"{mode:<12}{corner:<8}{'not measured':>18}")
                continue
            clock = clocks[clock_name]
            every = clock["groups"]["flops"]
            if every is None:
                print(f"{mode:<12}{corner:<8}{'no flip-flop':>18}")
                continue
            top = clock["groups"]["top"]
            partition = clock["groups"]["partition"]
            macro = clock["groups"]["macro"]
            figure = arrivals.get(f"clock_arrival_{clock_name}_{mode}_{corner}_ns")
            print(f"{mode:<12}{corner:<8}{every['count']:>7}{every['mean']:>8.1f}{every['earliest']:>8.1f}"
                  f"{every['latest']:>8.1f}{every['skew']:>7.1f}{every['late']:>8.1f}"
                  f"{text(top and top['mean']):>10}{text(partition and partition['mean']):>11}"
                  f"{text(macro and macro['earliest']):>10}{text(macro and macro['latest']):>10}"
                  f"{text(figure):>10}{clock['pin_slew']:>10.1f}")
            if figure is not None and top is not None and abs(figure - top["mean"]) > 2.0:
                print(f"note: {clock_name} {mode} {corner}: the top's mean {top['mean']:.1f} ps differs from "
                      f"sign-off's {figure:.1f} ps")

    print()
    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"{CHECK}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
