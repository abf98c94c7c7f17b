#!/usr/bin/env python3
"""Port timing of two views compared"""

import argparse
import math
import os
import re
import sys

GROUPS = [
    ("engine requests", r"eng\d_req_(valid|opcode|context|offset|wdata)"),
    ("engine responses", r"eng\d_(req_ready|rsp_\w+)"),
    ("APB requests", r"(psel|penable|pwrite|paddr|pwdata|pstrb|pprot)"),
    ("APB responses", r"(prdata|pready|pslverr)"),
    ("power handshake", r"sw_pwr_(ack|req)"),
    ("issue and grant", r"(p\d_issue_\w+|bank_grant_q)"),
    ("return data", r"p\d_return_data"),
    ("scan", r"scan_(in|out)"),
    ("resets", r"(rst_n|presetn)"),
    ("test controls", r"(test_mode|scan_en)"),
]


class SessionError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Compare the port slack of a view with that of a reference.")
    parser.add_argument("--name", required=True, help="name of the check in its verdict line")
    parser.add_argument("--reference", required=True, help="folder of the reference logs, MODE_CORNER.log")
    parser.add_argument("--view", required=True, help="folder of the view's logs, MODE_CORNER.log")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--optimism", type=float, required=True, help="most slack in ps that the view may add")
    parser.add_argument("--pessimism", type=float, required=True, help="most slack in ps that the view may take")
    parser.add_argument("--exempt", nargs="*", default=[], help="ports whose difference is shown but not judged")
    return parser.parse_args()


def group_of(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for name, pattern in GROUPS:
        if re.fullmatch(pattern, base):
            return name
    return "other"


def read_ports(path):
    """{port: (direction, max slack, min slack)} of one session, None standing for INF."""
    if not os.path.isfile(path):
        raise SessionError(f"missing log {path}")
    ports = {}
    complete = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if line.startswith("FAIL"):
                raise SessionError(f"{path}: {line.strip()}")
            if words[:2] == ["result", "complete"]:
                complete = True
            if words[:2] == ["result", "unannotated"] and words[2:3] != ["0"]:
                raise SessionError(f"{path}: {' '.join(words[2:3])} loaded nets have no parasitics "
                                   f"({' '.join(words[3:])})")
            if len(words) == 5 and words[0] == "port" and words[2] in ("input", "output", "inout"):
                try:
                    slacks = [None if word == "INF" else float(word) for word in words[3:]]
                except ValueError:
                    raise SessionError(f"{path}: cannot read {line.strip()}")
                if not all(slack is None or math.isfinite(slack) for slack in slacks):
                    raise SessionError(f"{path}: cannot read {line.strip()}")
                ports[words[1]] = (words[2], *slacks)
    if not complete or not ports:
        raise SessionError(f"{path}: the session stopped before its port report")
    return ports


def main():
    options = arguments()
    failures = []
    print(f"{options.name}: view minus reference in ps, positive where the view is optimistic")
    print(f"{options.name}: limits +{options.optimism:g} / -{options.pessimism:g} ps, "
          f"not judged: {', '.join(options.exempt) if options.exempt else 'none'}")
    for mode in options.modes:
        for corner in options.corners:
            session = f"{mode}_{corner}"
            try:
                reference = read_ports(os.path.join(options.reference, f"{session}.log"))
                view = read_ports(os.path.join(options.view, f"{session}.log"))
            except SessionError as error:
                failures.append(str(error))
                continue
            if set(reference) != set(view):
                only = sorted(set(reference) ^ set(view))
                failures.append(f"{session}: ports differ between the views, first {only[0]}")
                continue

            # Find the worst difference of each group and check
            worst = {}
            compared = 0
            for port, (direction, *slacks) in sorted(reference.items()):
                group = group_of(port)
                for check, reference_slack, view_slack in zip(("setup", "hold"), slacks, view[port][1:]):
                    if reference_slack is None and view_slack is None:
                        continue
                    if (reference_slack is None) != (view_slack is None):
                        failures.append(f"{session}: {port} {check} is timed in one view only "
                                        f"({reference_slack} against {view_slack})")
                        continue
                    difference = view_slack - reference_slack
                    key = (group, direction, check)
                    if key not in worst or abs(difference) > abs(worst[key][0]):
                        worst[key] = (difference, port)
                    if port in options.exempt:
                        continue
                    compared += 1
                    if difference > options.optimism or difference < -options.pessimism:
                        failures.append(f"{session}: {port} {check} differs by {difference:+.1f} ps "
                                        f"({view_slack:.1f} against {reference_slack:.1f})")
            print(f"{options.name}: {session}, {compared} port checks compared")
            for (group, direction, check), (difference, port) in sorted(worst.items()):
                note = " (not judged)" if port in options.exempt else ""
                print(f"  {group:17s} {direction:6s} {check:5s} {difference:+7.1f}  {port}{note}")

    for failure in failures[:20]:
        print(f"FAIL: {failure}")
    if len(failures) > 20:
        print(f"FAIL: {len(failures) - 20} more")
    print(f"{options.name}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
