#!/usr/bin/env python3
# Register copies taken as their originals

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(
    description="Check that every listed register copy of a flat gate-level netlist (Yosys JSON) has exactly the "
    "inputs of its original, bit by bit, then let the original drive every load of the copy and delete the copy.")
parser.add_argument("source", help="netlist as Yosys JSON")
parser.add_argument("output", help="netlist with the copies merged, as Yosys JSON")
parser.add_argument("--top", required=True, help="module to rewrite, and the level whose lines of the list apply")
parser.add_argument("--copies", required=True, help="list of copies: level, copy, original and an index range")
parser.add_argument("--register-cell", default=r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE)_|^DFF",
                    help="pattern of the flip-flop cell types")
parser.add_argument("--summary", help="table of the merged copies")
arguments = parser.parse_args()


def fail(message):
    print(f"merge_register_copies: {message}")
    print("merge_register_copies: FAIL")
    sys.exit(1)


# Read the list
# A line is: level, copy, original, and optionally name=first..last, which repeats the line with {name} replaced
# by each index.
pairs = []
try:
    with open(arguments.copies) as handle:
        lines = handle.readlines()
except OSError as error:
    fail(f"cannot read the list of copies: {error}")
for number, line in enumerate(lines, 1):
    fields = line.split("#", 1)[0].split()
    if not fields:
        continue
    if len(fields) not in (3, 4):
        fail(f"{arguments.copies}:{number}: expected level, copy, original and an optional range, got '{line.strip()}'")
    level, copy_pattern, original_pattern = fields[:3]
    if level != arguments.top:
        continue
    indices = [None]
    if len(fields) == 4:
        found = re.fullmatch(r"(\w+)=(\d+)\.\.(\d+)", fields[3])
        if not found or int(found.group(2)) > int(found.group(3)):
            fail(f"{arguments.copies}:{number}: unreadable range '{fields[3]}'")
        indices = [(found.group(1), index) for index in range(int(found.group(2)), int(found.group(3)) + 1)]
    for index in indices:
        copy_name, original_name = copy_pattern, original_pattern
        if index:
            copy_name = copy_name.replace("{" + index[0] + "}", str(index[1]))
            original_name = original_name.replace("{" + index[0] + "}", str(index[1]))
        if "{" in copy_name + original_name:
            fail(f"{arguments.copies}:{number}: a placeholder is left in '{copy_name}' or '{original_name}'")
        pairs.append((copy_name, original_name, number))
print(f"merge_register_copies: {len(pairs)} copies listed for {arguments.top} in {arguments.copies}")

try:
    with open(arguments.source) as source:
        netlist = json.load(source)
    module = netlist["modules"][arguments.top]
except (OSError, ValueError, KeyError) as error:
    fail(f"cannot read {arguments.top} from {arguments.source}: {error}")
cells = module["cells"]
netnames = module["netnames"]
register_cell = re.compile(arguments.register_cell)


def pins(cell, direction):
    return [pin for pin, kind in cell.get("port_directions", {}).items() if kind == direction]


# Map every bit to the cell and pin that drive it
driver = {}
for name, cell in cells.items():
    for pin in pins(cell, "output"):
        for bit in cell["connections"][pin]:
            if isinstance(bit, int):
                driver[bit] = (name, pin)


def register_bits(name):
    """Bits of a register name: a whole net, or one bit of a net as name[index]."""
    if name in netnames:
        return list(netnames[name]["bits"])
    found = re.fullmatch(r"(.*)\[(\d+)\]", name)
    if found and found.group(1) in netnames:
        net = netnames[found.group(1)]
        width = len(net["bits"])
        offset = net.get("offset", 0)
        index = int(found.group(2)) - offset
        if net.get("upto", 0):
            index = width - 1 - index
        if 0 <= index < width:
            return [net["bits"][index]]
    return None


def register_of(bit, name):
    if not isinstance(bit, int) or bit not in driver:
        return None, f"{name} is not driven by a cell"
    cell_name, pin = driver[bit]
    if not register_cell.search(cells[cell_name]["type"]):
        return None, f"{name} is driven by {cells[cell_name]['type']} {cell_name}, which is not a flip-flop"
    return (cell_name, pin), None


# Find the flip-flop of each copy bit and of its original bit
problems = []


def reject(entry, message):
    problems.append((entry, message))


merges = []
seen_copies = {}
for copy_name, original_name, number in pairs:
    entry = (copy_name, original_name)
    copy_bits = register_bits(copy_name)
    original_bits = register_bits(original_name)
    if copy_bits is None:
        reject(entry, f"line {number}: the copy {copy_name} is missing from the netlist")
        continue
    if original_bits is None:
        reject(entry, f"line {number}: the original {original_name} of {copy_name} is missing from the netlist")
        continue
    if len(copy_bits) != len(original_bits):
        reject(entry, f"line {number}: the copy {copy_name} has {len(copy_bits)} bits and its original "
                        f"{original_name} {len(original_bits)}")
        continue
    for index, (copy_bit, original_bit) in enumerate(zip(copy_bits, original_bits)):
        label = copy_name if len(copy_bits) == 1 else f"{copy_name} bit {index}"
        original_label = original_name if len(original_bits) == 1 else f"{original_name} bit {index}"
        if copy_bit == original_bit:
            reject(entry, f"{label} is already the net of {original_label}: an earlier step merged them")
            continue
        copy_register, problem = register_of(copy_bit, label)
        if problem:
            reject(entry, problem)
            continue
        original_register, problem = register_of(original_bit, original_label)
        if problem:
            reject(entry, problem)
            continue
        if copy_register[0] in seen_copies:
            reject(entry, f"{label} is listed twice, also as {seen_copies[copy_register[0]]}")
            continue
        seen_copies[copy_register[0]] = label
        merges.append((label, original_label, copy_register, original_register, entry))

# Take the original's outputs for the copy's outputs, so that copies of copies compare alike
replace = {}
for label, original_label, (copy_cell, copy_pin), (original_cell, original_pin), entry in merges:
    if copy_pin != original_pin:
        reject(entry, f"{label} is output {copy_pin} of its flip-flop and {original_label} output {original_pin}")
        continue
    for pin in pins(cells[copy_cell], "output"):
        for copy_bit, original_bit in zip(cells[copy_cell]["connections"][pin],
                                          cells[original_cell]["connections"].get(pin, [])):
            replace[copy_bit] = original_bit
for label, original_label, _, (original_cell, _), entry in merges:
    if original_cell in seen_copies:
        reject(entry, f"the original {original_label} of {label} is itself listed as the copy "
                        f"{seen_copies[original_cell]}")


def settle(bit):
    while bit in replace:
        bit = replace[bit]
    return bit


bit_names = {}
for name, net in sorted(netnames.items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
    for position, bit in enumerate(net["bits"]):
        bit_names.setdefault(bit, name if len(net["bits"]) == 1 else f"{name}[{position + net.get('offset', 0)}]")


def name_of(bit):
    name = bit_names.get(bit, str(bit))
    if name.startswith(("_", "$")) and bit in driver:
        name += f" (a {cells[driver[bit][0]]['type']})"
    return name


# Compare every input pin bit by bit: clock, data, enable, set and reset
rows = {}
for label, original_label, (copy_cell, _), (original_cell, _), entry in merges:
    copy, original = cells[copy_cell], cells[original_cell]
    if copy["type"] != original["type"]:
        reject(entry, f"{label} is a {copy['type']} and {original_label} a {original['type']}")
        continue
    if copy.get("parameters", {}) != original.get("parameters", {}):
        reject(entry, f"{label} and {original_label} differ in their parameters")
        continue
    differing = []
    for pin in sorted(pins(copy, "input")):
        copy_inputs = [settle(bit) for bit in copy["connections"][pin]]
        original_inputs = [settle(bit) for bit in original["connections"][pin]]
        if copy_inputs != original_inputs:
            differing.append(f"{pin} from {', '.join(name_of(bit) for bit in copy_inputs)} against "
                             f"{', '.join(name_of(bit) for bit in original_inputs)}")
    if differing:
        reject(entry, f"{label} differs from {original_label} at input {'; '.join(differing)}")
        continue
    clock_pin = next((pin for pin in ("C", "CLK", "E") if pin in copy["connections"]), None)
    clock = name_of(copy["connections"][clock_pin][0]) if clock_pin else "-"
    row = rows.setdefault(entry, [0, set(), set()])
    row[0] += 1
    row[1].add(copy["type"])
    row[2].add(clock)

if problems:
    for _, problem in problems:
        print(f"merge_register_copies: {problem}")
    rejected = list(dict.fromkeys(entry[0] for entry, _ in problems))
    print(f"merge_register_copies: rejected copies: {' '.join(rejected)}")
    fail(f"{len(rejected)} of the {len(pairs)} listed copies cannot be taken as their registers")

# Let the original drive every load of the copy, and delete the copy
for cell in cells.values():
    for pin in pins(cell, "input"):
        cell["connections"][pin] = [settle(bit) for bit in cell["connections"][pin]]
for port in module["ports"].values():
    if port["direction"] == "output":
        port["bits"] = [settle(bit) for bit in port["bits"]]
for copy_cell in seen_copies:
    del cells[copy_cell]

# Drop the names that now only repeat the originals' bits
dropped = [name for name, net in netnames.items() if net["bits"] and all(bit in replace for bit in net["bits"])]
for name in dropped:
    del netnames[name]
for net in netnames.values():
    net["bits"] = [settle(bit) for bit in net["bits"]]

with open(arguments.output, "w") as output:
    json.dump(netlist, output)

# Report each copy
lines = [f"{'copy':<36} {'original':<36} {'bits':>4} {'cell':<10} clock",
         f"{'-' * 36} {'-' * 36} {'-' * 4} {'-' * 10} {'-' * 26}"]
for (copy_name, original_name), (bits, types, clocks) in rows.items():
    lines.append(f"{copy_name:<36} {original_name:<36} {bits:>4} {' '.join(sorted(types)):<10} "
                 f"{' '.join(sorted(clocks))}")
lines.append(f"{len(rows)} copies of {sum(row[0] for row in rows.values())} bits merged into their originals, "
             f"{len(dropped)} names of copies dropped")
if arguments.summary:
    with open(arguments.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
for line in lines:
    print(f"merge_register_copies: {line}")
