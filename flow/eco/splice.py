#!/usr/bin/env python3
"""Splice the wires of an ECO's routed nets into the start database's wiring."""

# The detailed router also redraws the small patches of nets that it only passes by, far from the edit. Every
# net that the ECO did not clear takes its wiring from the start DEF again, so that only the cleared nets
# differ. The routing check after this step catches a new wire that meets a restored one.

import sys


def read_nets(path):
    """Return the DEF's lines, the NETS section's span and its entries by name."""
    with open(path) as handle:
        lines = handle.readlines()
    start = next(i for i, line in enumerate(lines) if line.startswith("NETS "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    name = None
    for line in lines[start + 1:end]:
        if line.startswith("    - "):
            name = line.split()[1]
            entries[name] = [line]
            order.append(name)
        elif name is None:
            sys.exit(f"splice: unparsed line in the NETS section of {path}: {line.strip()}")
        else:
            entries[name].append(line)
    return lines, start, end, entries, order


def connections(entry):
    """Return the first statement of a net, which lists its pins."""
    text = "".join(entry)
    return text.split("+ ROUTED")[0].split("+ USE")[0].split()


def add_conflicts(report_path, kept_path):
    """Keep the new wires of every net that a routing violation names."""
    with open(kept_path) as handle:
        kept = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    named = set()
    with open(report_path) as handle:
        for line in handle:
            if line.strip().startswith("srcs:"):
                named.update(word[4:] for word in line.split() if word.startswith("net:"))
    added = sorted(named - kept)
    with open(kept_path, "a") as handle:
        for name in added:
            handle.write(name + "\n")
    print(f"splice: {len(added)} nets in violations keep their new wires")


def main():
    if sys.argv[1] == "--add-conflicts":
        add_conflicts(sys.argv[2], sys.argv[3])
        return
    routed_path, start_path, cleared_path, out_path = sys.argv[1:5]
    with open(cleared_path) as handle:
        cleared = {line.strip() for line in handle if line.strip() and not line.startswith("#")}
    lines, start, end, routed, order = read_nets(routed_path)
    _, _, _, original, _ = read_nets(start_path)

    # Restore every net that kept its pins and was not cleared
    restored = 0
    kept = 0
    for name in order:
        if name in cleared or name not in original:
            kept += 1
            continue
        if connections(routed[name]) != connections(original[name]):
            sys.exit(f"splice: net {name} changed its pins but was not cleared")
        if routed[name] != original[name]:
            restored += 1
        routed[name] = original[name]
    body = [line for name in order for line in routed[name]]
    with open(out_path, "w") as handle:
        handle.writelines(lines[:start + 1] + body + lines[end:])
    print(f"splice: {kept} nets keep their new wires, {restored} nets take their start wires again")


main()
