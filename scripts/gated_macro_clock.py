#!/usr/bin/env python3
# Gated macro clocks as chip enables

import argparse
import json
import sys

parser = argparse.ArgumentParser(
    description="Rewrite a flat gate-level netlist (Yosys JSON) so that every macro whose clock pin is driven by "
    "integrated clock gates takes the ungated clock, and its chip enable is ANDed with each gate's enable OR "
    "test enable.")
parser.add_argument("source", help="netlist as Yosys JSON")
parser.add_argument("output", help="rewritten netlist as Yosys JSON")
parser.add_argument("--top", required=True, help="module to rewrite")
parser.add_argument("--gate", action="append", default=[], metavar="CELL",
                    help="clock gate cell, with pins CLK, ENA, SE and GCLK")
parser.add_argument("--macro", action="append", default=[], metavar="CELL:CLOCK:ENABLE",
                    help="macro cell with its clock pin and chip enable pin")
parser.add_argument("--summary", help="table of the rewritten macros")
arguments = parser.parse_args()

with open(arguments.source) as source:
    netlist = json.load(source)
if arguments.top not in netlist["modules"]:
    sys.exit(f"gated_macro_clock: no module {arguments.top} in {arguments.source}")
module = netlist["modules"][arguments.top]
cells = module["cells"]

macros = {}
for spec in arguments.macro:
    name, clock_pin, enable_pin = spec.split(":")
    macros[name] = (clock_pin, enable_pin)
gate_types = set(arguments.gate)


def output_pins(cell):
    directions = cell.get("port_directions", {})
    return [pin for pin, direction in directions.items() if direction == "output"]


# Map every bit to its driver
driver = {}
for name, cell in cells.items():
    for pin in output_pins(cell):
        for bit in cell["connections"][pin]:
            driver[bit] = (name, pin)
for port in module["ports"].values():
    if port["direction"] == "input":
        for bit in port["bits"]:
            driver[bit] = ("port", None)

# Name each bit after its first named net
bit_name = {}
for net, entry in sorted(module["netnames"].items(), key=lambda item: (item[1].get("hide_name", 0), item[0])):
    for index, bit in enumerate(entry["bits"]):
        label = net if len(entry["bits"]) == 1 else f"{net}[{index}]"
        bit_name.setdefault(bit, label)

next_bit = 1 + max([bit for bit in driver if isinstance(bit, int)]
                   + [bit for entry in module["netnames"].values() for bit in entry["bits"] if isinstance(bit, int)])
added = 0


def new_bit():
    global next_bit
    next_bit += 1
    return next_bit - 1


def add_gate_cell(kind, inputs):
    global added
    added += 1
    output = new_bit()
    connections = {pin: [bit] for pin, bit in zip("AB", inputs)}
    connections["Y"] = [output]
    directions = {pin: "input" for pin in connections}
    directions["Y"] = "output"
    cells[f"$gated_macro_clock${added}"] = {
        "hide_name": 1, "type": kind, "parameters": {}, "attributes": {},
        "port_directions": directions, "connections": connections}
    return output


# Follow each macro clock back through buffers and clock gates
rows = []
used_gates = set()
for name in sorted(cells):
    cell = cells[name]
    if cell["type"] not in macros:
        continue
    clock_pin, enable_pin = macros[cell["type"]]
    bit = cell["connections"][clock_pin][0]
    chain = []
    while bit in driver:
        source, pin = driver[bit]
        if source == "port":
            break
        kind = cells[source]["type"]
        if kind in ("$_BUF_",) and pin == "Y":
            bit = cells[source]["connections"]["A"][0]
        elif kind in gate_types and pin == "GCLK":
            chain.append(source)
            bit = cells[source]["connections"]["CLK"][0]
        else:
            break
    if not chain:
        rows.append((name, "-", bit_name.get(bit, str(bit))))
        continue

    # Qualify the chip enable by every gate on the way
    # The gate's latch is open while the clock is low and closes at the rising edge, so for an enable launched
    # by the same clock it holds exactly that cycle's value, and the edge reaches the macro if and only if
    # ENA or SE is high in that cycle. A blocked edge performs no access. The ungated macro drives unknown data
    # after an edge without ce_in, where the gated one holds its output, which is one of the values allowed.
    enable = cell["connections"][enable_pin][0]
    for gate in chain:
        gate_pins = cells[gate]["connections"]
        open_gate = add_gate_cell("$_OR_", [gate_pins["ENA"][0], gate_pins["SE"][0]])
        enable = add_gate_cell("$_AND_", [enable, open_gate])
        used_gates.add(gate)
    cell["connections"][enable_pin] = [enable]
    cell["connections"][clock_pin] = [bit]
    rows.append((name, " ".join(chain), bit_name.get(bit, str(bit))))

# Drop the gates that now drive nothing
loads = set()
for cell in cells.values():
    directions = cell.get("port_directions", {})
    for pin, bits in cell["connections"].items():
        if directions.get(pin) != "output":
            loads.update(bit for bit in bits if isinstance(bit, int))
for port in module["ports"].values():
    if port["direction"] == "output":
        loads.update(bit for bit in port["bits"] if isinstance(bit, int))
dropped = [gate for gate in sorted(used_gates) if cells[gate]["connections"]["GCLK"][0] not in loads]
for gate in dropped:
    del cells[gate]

with open(arguments.output, "w") as output:
    json.dump(netlist, output)

# Report each macro
lines = [f"{'macro':<40} {'clock gates':<40} clock", f"{'-' * 40} {'-' * 40} {'-' * 20}"]
for name, chain, clock in rows:
    lines.append(f"{name:<40} {chain:<40} {clock}")
lines.append(f"{len(rows)} macros, {sum(1 for row in rows if row[1] != '-')} on gated clocks, "
             f"{len(dropped)} gates dropped")
if arguments.summary:
    with open(arguments.summary, "w") as summary:
        summary.write("\n".join(lines) + "\n")
for line in lines:
    print(f"gated_macro_clock: {line}")
