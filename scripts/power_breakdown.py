#!/usr/bin/env python3
"""Power breakdown of the sign-off reports by group, unit, buffer cause and SRAM."""

import argparse
import collections
import csv
import json
import math
import re
import sys
import tomllib
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CLOCK_PINS = {"CLK", "clk"}
SINK_KINDS = ["SRAM inputs", "Flop D", "Flop SI", "Flop other pins", "Partition inputs", "Output ports", "Logic"]

# Causes of layout-inserted cells by stage and name family
CAUSES = {
    (None, "input"): "port buffering (buffer_ports)",
    (None, "output"): "port buffering (buffer_ports)",
    (None, "load_slew"): "slew repair (repair_design)",
    (None, "max_length"): "wire length repair (repair_design)",
    (None, "max_cap"): "capacitance repair (repair_design)",
    (None, "fanout"): "fanout repair (repair_design)",
    (None, "wire"): "long wire repair (repair_design)",
    (None, "split"): "load splitting in setup repair (repair_timing)",
    (None, "clone"): "gate cloning in setup repair (repair_timing)",
    (None, "remap"): "logic rebuilt by setup repair (repair_timing)",
    (None, "clkbuf"): "clock tree synthesis",
    (None, "clkbuf_leaf"): "clock tree synthesis",
    (None, "clkbuf_sram"): "SRAM clock buffers of the clock tree stage",
    (None, "port_hold"): "input hold chains of the port hold stage",
    (None, "eco"): "functional ECO",
    ("cts", "rebuffer"): "setup repair after the clock tree (repair_timing)",
    ("cts", "hold"): "hold repair after the clock tree (repair_timing)",
    ("routed", "rebuffer"): "setup repair after global routing (repair_timing)",
    ("routed", "hold"): "hold repair after global routing (repair_timing)",
    ("eco", "rebuffer"): "setup repair on extracted wires (repair_timing)",
    ("eco", "hold"): "hold repair on extracted wires (repair_timing)",
}
HOLD_FAMILIES = {"hold", "port_hold"}


def fail(message):
    sys.exit(f"power_breakdown: FAIL: {message}")


def progress(message):
    print(f"power_breakdown: {message}", flush=True)


def open_input(path, mode="r"):
    try:
        return open(path, mode)
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def unescape(name):
    return name.replace("\\", "")


def read_figures(path):
    with open_input(path) as handle:
        try:
            figures = json.load(handle)["figures"]
        except (json.JSONDecodeError, KeyError) as error:
            fail(f"{path}: no figures ({error})")
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw"):
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{path}: figure {key} is missing")
    return figures


def read_macro_figures(path):
    with open_input(path, "rb") as handle:
        try:
            limits = tomllib.load(handle)
        except tomllib.TOMLDecodeError as error:
            fail(f"{path}: {error}")
    figures = limits.get("power", {}).get("macro_mw")
    if not figures:
        fail(f"{path}: no [power] macro_mw")
    return figures


def read_instances(path):
    """Return instance -> (cell, internal, switching, leakage, total) in W."""
    rows = {}
    with open_input(path) as handle:
        if handle.readline().split() != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}:1: unexpected header")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or fields[0] in rows:
                    raise ValueError
                values = [float(field) for field in fields[2:]]
            except ValueError:
                fail(f"{path}:{number}: cannot parse {line.strip()!r}")
            # The tool sums in single precision, so a row's total matches its parts to about 1e-7.
            if abs(values[3] - sum(values[:3])) > 1e-6 * abs(values[3]) + 1e-18:
                fail(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], *values)
    return rows


def read_activity(path):
    """Return pin -> (transitions per second, duty)."""
    pattern = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            # The file ends with the loop that applies the table.
            if line.startswith("foreach "):
                break
            match = pattern.match(line.rstrip("\n"))
            try:
                activity[unescape(match.group(1))] = (float(match.group(2)), float(match.group(3)))
            except (AttributeError, ValueError):
                fail(f"{path}:{number}: cannot parse {line.strip()[:80]!r}")
        else:
            fail(f"{path}: the applying loop is missing, so the file may be cut short")
    return activity


def read_netlist(path):
    pattern = re.compile(r"\s+([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
    names = set()
    ended = False
    with open_input(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire"):
                names.add(match.group(2).lstrip("\\"))
            ended = ended or line.startswith("endmodule")
    if not ended or not names:
        fail(f"{path}: no complete module")
    return names


def read_def(path, whole):
    """Return the components, and unless only those are asked for, the pins and nets of a DEF."""
    cells, pins, nets = {}, {}, {}
    counts = {}
    section = None
    net = None
    connecting = False
    with open_input(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if section is None:
                if fields[0] in ("COMPONENTS", "PINS", "NETS") and len(fields) == 3:
                    section = fields[0]
                    counts[section] = int(fields[1])
                continue
            if fields[0] == "END":
                if fields[1:] != [section]:
                    fail(f"{path}:{number}: END {fields[1:]} inside {section}")
                if section == "COMPONENTS" and not whole:
                    break
                section = None
                continue

            # Components
            if section == "COMPONENTS":
                if fields[0] == "-" and len(fields) >= 3:
                    cells[unescape(fields[1])] = fields[2]
                elif fields[0] != "+":
                    fail(f"{path}:{number}: cannot parse component line")

            # Pins and their directions
            elif section == "PINS":
                if fields[0] == "-":
                    pin = unescape(fields[1])
                    pins[pin] = None
                if "DIRECTION" in fields:
                    pins[pin] = fields[fields.index("DIRECTION") + 1]

            # Nets, their connections and use
            elif section == "NETS":
                if fields[0] == "-":
                    net = {"use": "SIGNAL", "pins": []}
                    nets[unescape(fields[1])] = net
                    fields = fields[2:]
                    connecting = True
                if connecting:
                    index = 0
                    while index < len(fields) and fields[index] == "(":
                        if index + 3 >= len(fields) or fields[index + 3] != ")":
                            fail(f"{path}:{number}: cannot parse net connection")
                        net["pins"].append((unescape(fields[index + 1]), unescape(fields[index + 2])))
                        index += 4
                    if index < len(fields):
                        if fields[index] not in ("+", ";"):
                            fail(f"{path}:{number}: cannot parse net connection {fields[index]!r}")
                        connecting = False
                if "USE" in fields and net is not None:
                    net["use"] = fields[fields.index("USE") + 1]
    if "COMPONENTS" not in counts or len(cells) != counts["COMPONENTS"]:
        fail(f"{path}: {len(cells)} components read, {counts.get('COMPONENTS')} declared")
    if whole and (len(nets) != counts.get("NETS") or len(pins) != counts.get("PINS")):
        fail(f"{path}: {len(nets)} nets and {len(pins)} pins read, {counts.get('NETS')} and {counts.get('PINS')} declared")
    return cells, pins, nets


def kind_of(cell, macro_mw, partitions):
    if cell in macro_mw:
        return "sram"
    if cell in partitions:
        return "partition"
    for kind, pattern in (("fill", "FILLER|TAPCELL|DECAP"), ("register", "DFF|SDF|DHL|DLL"), ("gate", "ICG"),
                          ("buffer", "BUF|HB"), ("inverter", "INV")):
        if re.match(pattern, cell):
            return kind
    return "logic"


def family_of(name):
    """Return the name family and number of a cell that the layout inserted."""
    if re.fullmatch(r"_\d+_", name):
        return "_N_", int(name.strip("_"))
    match = re.match(r"([A-Za-z_]*?)_?(\d+)", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def load_level(spec):
    if len(spec) < 5:
        fail(f"--level {' '.join(spec)}: give NAME SIGNOFF_DIR LIMITS NETLIST and the stage DEFs")
    name, signoff, limits, netlist, *defs = spec
    stages = []
    for item in defs:
        stage, _, path = item.rpartition("=")
        stages.append((stage or Path(path).stem, path))
    if len({stage for stage, _ in stages}) != len(stages):
        fail(f"{name}: two stage DEFs share a name, so name them STAGE=PATH")
    level = {"name": name, "stages": [stage for stage, _ in stages]}

    # Read the sign-off reports
    progress(f"{name}: reading the sign-off reports in {signoff}")
    level["figures"] = read_figures(f"{signoff}/report.json")
    level["rows"] = read_instances(f"{signoff}/power/instances.tsv")
    level["activity"] = read_activity(f"{signoff}/activity/activity.tcl")
    level["macro_mw"] = read_macro_figures(limits)

    # Read the netlist and every stage
    progress(f"{name}: reading {netlist}")
    level["synthesized"] = read_netlist(netlist)
    level["present"] = []
    for stage, path in stages[:-1]:
        progress(f"{name}: reading the components of {stage} in {path}")
        level["present"].append(set(read_def(path, whole=False)[0]))
    progress(f"{name}: reading {stages[-1][0]} in {stages[-1][1]}")
    level["cells"], level["pins"], level["nets"] = read_def(stages[-1][1], whole=True)
    level["present"].append(set(level["cells"]))

    # Hold the power table to the layout that it measured
    rows, cells = level["rows"], level["cells"]
    if set(rows) != set(cells):
        missing = sorted(set(cells) ^ set(rows))
        fail(f"{name}: {len(missing)} instances differ between instances.tsv and {stages[-1][1]}, such as {missing[:3]}")
    changed = [instance for instance in rows if rows[instance][0] != cells[instance]]
    if changed:
        fail(f"{name}: {len(changed)} instances change cell between instances.tsv and the layout, such as {changed[0]}")
    return level


def check_total(level, partitions):
    """Rebuild the sign-off total from the instance table and fail unless it matches."""
    rows, figures = level["rows"].values(), level["figures"]
    sums = [math.fsum(row[column] for row in rows) * 1e3 for column in (1, 2, 3, 4)]
    fixed = math.fsum(level["macro_mw"][row[0]] for row in rows if row[0] in level["macro_mw"])
    partition = math.fsum(partitions[row[0]] for row in rows if row[0] in partitions)
    total = sums[3] + fixed + partition
    for value, key in zip(sums[:3] + [total], ("internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw")):
        if abs(value - figures[key]) > 1e-9:
            fail(f"{level['name']}: {key} adds up to {value:.9f} mW, the report gives {figures[key]:.9f} mW")
    progress(f"{level['name']}: {sums[3]:.6f} mW of cells + {fixed:.3f} mW fixed SRAM + {partition:.6f} mW partition"
             f" = {total:.6f} mW, as the report gives")
    return fixed, partition


def analyse(level, levels):
    name, cells = level["name"], level["cells"]
    macro_mw = level["macro_mw"]
    partitions = {other["name"]: other for other in levels if other is not level}
    kinds = {instance: kind_of(cell, macro_mw, partitions) for instance, cell in cells.items()}

    # Find drivers, loads and clock nets
    partition_outputs = {cell: {pin for pin, direction in other["pins"].items() if direction == "OUTPUT"}
                         for cell, other in partitions.items()}
    driver, loads = {}, collections.defaultdict(list)
    inputs, outputs = collections.defaultdict(list), collections.defaultdict(list)
    clock_nets, output_ports, input_ports = set(), set(), set()
    for net_name, net in level["nets"].items():
        if net["use"] == "CLOCK":
            clock_nets.add(net_name)
        for instance, pin in net["pins"]:
            if instance == "PIN":
                direction = level["pins"].get(pin)
                if direction == "INPUT":
                    input_ports.add(net_name)
                elif direction == "OUTPUT":
                    output_ports.add(net_name)
                continue
            if instance not in kinds:
                fail(f"{name}: net {net_name} connects {instance}, which is not a component")
            kind = kinds[instance]
            if kind == "sram":
                drives = pin.startswith("rd_out")
            elif kind == "partition":
                drives = pin in partition_outputs[cells[instance]]
            else:
                drives = pin in OUTPUT_PINS
            if drives:
                driver[net_name] = instance
                outputs[instance].append(net_name)
            else:
                loads[net_name].append((instance, pin))
                inputs[instance].append(net_name)
                if pin in CLOCK_PINS and kind in ("register", "gate", "sram", "partition"):
                    clock_nets.add(net_name)

    # Class every cell and find its stage
    order = ["synthesis"] + level["stages"]
    info = {}
    for instance, cell in cells.items():
        kind = kinds[instance]
        if kind in ("buffer", "inverter") and set(outputs[instance]) & clock_nets:
            kind = "clock"
        # A name can come back after it was removed, so a cell is given to the first stage of its last
        # unbroken run up to the signed-off layout.
        stage = len(order) - 1
        while stage > 1 and instance in level["present"][stage - 2]:
            stage -= 1
        if stage == 1 and instance in level["synthesized"]:
            stage = 0
        family, number = family_of(instance)
        info[instance] = {"kind": kind, "stage": order[stage], "family": family, "number": number}

    # Name the cause of each inserted cell
    # The resizer numbers the cells of a session from one counter, so in the placement stage a rebuffer
    # numbered below the first port buffer was made by timing-driven global placement, one numbered above the
    # last electrical repair by setup repair, and one between them by the electrical repair.
    placed = collections.defaultdict(list)
    for record in info.values():
        if record["stage"] == "placed":
            placed[record["family"]].append(record["number"])
    first_port = min(placed["input"] + placed["output"], default=None)
    last_design = max(placed["load_slew"] + placed["max_length"] + placed["max_cap"] + placed["fanout"] + placed["wire"],
                      default=first_port)
    for instance, record in info.items():
        stage, family, number = record["stage"], record["family"], record["number"]
        if stage == "synthesis":
            cause = "synthesis"
        elif cells[instance].startswith("TIE"):
            cause = "tie cell copies (repair_tie_fanout)"
        elif (stage, family) == ("placed", "rebuffer") and first_port is not None:
            if number < first_port:
                cause = "timing-driven global placement (repair_design, kept)"
            elif number > last_design:
                cause = "setup repair at placement (repair_timing)"
            else:
                cause = "rebuffering in electrical repair (repair_design)"
        else:
            cause = CAUSES.get((stage, family)) or CAUSES.get((None, family))
        record["cause"] = cause or "not attributed"

    # Give each named cell its unit
    # Synthesis flattens the logic, so only registers and kept instances carry their hierarchy. Wrappers of one
    # or two cells (synchronizers, SRAM wrappers, clamp bits) fold into the unit above them.
    prefixes = collections.Counter(instance.rpartition(".")[0] for instance in cells if "." in instance)
    for instance, record in info.items():
        if record["kind"] == "fill":
            record["unit"] = "(fill and tap)"
        elif "." in instance:
            prefix = instance.rpartition(".")[0]
            while prefixes[prefix] <= 2 and "." in prefix:
                prefix = prefix.rpartition(".")[0]
            record["unit"] = prefix
        elif instance in level["synthesized"] and record["family"] != "_N_":
            record["unit"] = instance if record["kind"] == "partition" else f"{name} (top module)"

    # Give unnamed cells the unit of the nearest named cell or output port that they feed
    queue = collections.deque((record["unit"], inputs[instance]) for instance, record in sorted(info.items())
                              if "unit" in record and record["kind"] != "fill")
    queue.extend(("(output ports)", [net]) for net in sorted(output_ports))
    fed = {}
    while queue:
        unit, nets = queue.popleft()
        for net in nets:
            source = driver.get(net)
            if source and source not in fed and "unit" not in info[source]:
                fed[source] = unit
                queue.append((unit, inputs[source]))
    for instance, record in info.items():
        if "unit" not in record:
            record["fed"] = fed.get(instance, "(no named load)")
            record["unit"] = record["fed"] if instance in level["synthesized"] else "(inserted by layout)"

    # Follow every net back through buffers to class the hold buffers by their loads
    sinks = collections.defaultdict(set)
    for net in loads:
        found = {"Output ports"} if net in output_ports else set()
        for instance, pin in loads[net]:
            kind = kinds[instance]
            if kind in ("inverter", "logic"):
                found.add("Logic")
            elif kind in ("register", "gate"):
                found.add({"D": "Flop D", "SI": "Flop SI"}.get(pin, "Flop other pins"))
            elif kind == "sram" and pin not in CLOCK_PINS:
                found.add("SRAM inputs")
            elif kind == "partition":
                found.add("Partition inputs")
        source = driver.get(net)
        while source and kinds[source] == "buffer" and inputs[source]:
            sinks[source] |= found
            source = driver.get(inputs[source][0])

    # Find whether a cell reaches an SRAM input through logic
    reaches_sram = {}

    def reaches(instance):
        if instance not in reaches_sram:
            reaches_sram[instance] = False
            for net in outputs[instance]:
                for load, pin in loads[net]:
                    if (kinds[load] == "sram" and pin not in CLOCK_PINS
                            or kinds[load] in ("buffer", "inverter", "logic") and reaches(load)):
                        reaches_sram[instance] = True
                        return True
        return reaches_sram[instance]

    # Class the hold buffers
    sys.setrecursionlimit(20000)
    for instance, record in info.items():
        if record["kind"] == "buffer" and record["family"] in HOLD_FAMILIES:
            record["sinks"] = sinks[instance]
            record["sram_cone"] = reaches(instance)
            source, net = instance, None
            while source and kinds[source] == "buffer" and inputs[source]:
                net = inputs[source][0]
                source = driver.get(net)
            record["from_port"] = source is None and net in input_ports
    return info


def power(level, instances):
    """Return count and the internal, switching, leakage and total mW of a list of instances."""
    rows = [level["rows"][instance] for instance in instances]
    sums = [math.fsum(row[column] for row in rows) * 1e3 for column in (1, 2, 3, 4)]
    return len(rows), *sums


def add_table(lines, records, level, title, header, rows, keys=1, note=""):
    lines += [title, "~" * len(title), ""] + ([note, ""] if note else []) + [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        cells = [f"{cell:.3f}" if isinstance(cell, float) else str(cell) for cell in row]
        lines.append(f"   * - {cells[0]}")
        lines += [f"     - {cell}".rstrip() for cell in cells[1:]]
    lines.append("")
    for row in rows:
        label = ", ".join(str(cell) for cell in row[:keys] if cell != "")
        records += [[level, title, label, column, cell] for column, cell in zip(header[keys:], row[keys:])]


def report_level(level, info, fixed, partition, totals, lines, records):
    name, cells, rows, macro_mw = level["name"], level["cells"], level["rows"], level["macro_mw"]
    figures = level["figures"]
    total = figures["power_mw"]
    order = ["synthesis"] + level["stages"]
    parts = [f"the {len(rows)} rows of its instance table add up to {total - fixed - partition:.3f} mW",
             f"the fixed SRAM figures to {fixed:.3f} mW"]
    if partition:
        parts.append(f"the partition's own run to {partition:.3f} mW")
    lines += [name, "-" * len(name), "",
              f"Sign-off gives {total:.3f} mW, and {', '.join(parts[:-1])} and {parts[-1]}. Its own groups are clock "
              f"{figures.get('clock_power_mw', 0):.3f}, sequential {figures.get('sequential_power_mw', 0):.3f}, "
              f"combinational {figures.get('combinational_power_mw', 0):.3f} and macro "
              f"{figures.get('macro_power_mw', 0):.3f} mW.", ""]

    def select(test):
        return [instance for instance, record in info.items() if test(record)]

    def share(value):
        return f"{100 * value / total:.1f}"

    # Groups
    groups = [("Registers", select(lambda record: record["kind"] == "register")),
              ("Clock gates", select(lambda record: record["kind"] == "gate")),
              ("Clock tree buffers and inverters", select(lambda record: record["kind"] == "clock"))]
    for stage in order:
        found = select(lambda record: record["kind"] == "buffer" and record["stage"] == stage)
        if found:
            groups.append((f"Other buffers, {stage}", found))
    groups += [("Inverters", select(lambda record: record["kind"] == "inverter")),
               ("Other logic", select(lambda record: record["kind"] == "logic")),
               ("SRAM macros, Liberty", select(lambda record: record["kind"] == "sram"))]
    table = [[label, *power(level, found)] for label, found in groups]
    srams = select(lambda record: record["kind"] == "sram")
    table.append(["SRAM macros, fixed figure", len(srams), "", "", "", fixed])
    for instance in select(lambda record: record["kind"] == "partition"):
        table.append([f"Partition {instance}, its own run", 1, "", "", "", totals[cells[instance]]])
    table.append(["Fill and tap", *power(level, select(lambda record: record["kind"] == "fill"))])
    table = [row + [share(row[5])] for row in table]
    table.append(["Total", len(rows), *power(level, rows)[1:4], total, "100.0"])
    add_table(lines, records, name, "Power by group",
              ["Group", "Cells", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Total (mW)", "Share (%)"], table)

    # Units
    columns = {"register": "Registers", "gate": "Clock", "clock": "Clock", "buffer": "Buffers", "inverter": "Logic",
               "logic": "Logic", "sram": "SRAM", "partition": "Partition", "fill": "Logic"}
    header = ["Registers", "Clock", "Buffers", "Logic", "SRAM", "Partition"]
    units = collections.defaultdict(lambda: {"cells": 0, "fed": 0, "fed_mw": 0.0, **{column: 0.0 for column in header}})
    for instance, record in info.items():
        value = rows[instance][4] * 1e3
        value += macro_mw.get(cells[instance], 0.0) + (totals[cells[instance]] if record["kind"] == "partition" else 0.0)
        unit = units[record["unit"]]
        unit["cells"] += 1
        unit[columns[record["kind"]]] += value
        if record["unit"] == "(inserted by layout)" and record["kind"] != "fill":
            units[record["fed"]]["fed"] += 1
            units[record["fed"]]["fed_mw"] += value
    header = [column for column in header if any(unit[column] for unit in units.values())]
    table = []
    for unit_name in sorted(units, key=lambda unit_name: (unit_name.startswith("("), unit_name)):
        unit = units[unit_name]
        values = [unit[column] for column in header]
        table.append([unit_name, unit["cells"], *values, math.fsum(values), unit["fed"], unit["fed_mw"]])
    table.append(["Total", len(rows), *[math.fsum(unit[column] for unit in units.values()) for column in header],
                  total, sum(unit["fed"] for unit in units.values()), math.fsum(unit["fed_mw"] for unit in units.values())])
    add_table(lines, records, name, "Power by unit",
              ["Unit", "Cells", *[f"{column} (mW)" for column in header], "Total (mW)",
               "Layout cells feeding it", "Their power (mW)"], table,
              note="Synthesized cells without hierarchy in their name count in the unit of the nearest named cell "
              "or output port that they feed. Cells that the layout inserted stand under their own heading, and the "
              "last two columns share them out by the same rule.")

    # Buffers by stage and cause
    causes = collections.defaultdict(lambda: [0, 0, 0.0])
    for instance, record in info.items():
        if re.match("BUF|HB", cells[instance]):
            family = "_N_ names" if record["family"] == "_N_" else record["family"] + "*"
            entry = causes[(order.index(record["stage"]), record["stage"], family, record["cause"])]
            entry[0] += 1
            entry[1] += record["kind"] == "clock"
            entry[2] += rows[instance][4] * 1e3
    table = [[f"{stage}, {family}", cause, *entry] for (_, stage, family, cause), entry in sorted(causes.items())]
    table.append(["Total", "", sum(row[2] for row in table), sum(row[3] for row in table),
                  math.fsum(row[4] for row in table)])
    add_table(lines, records, name, "Buffers by inserting stage and cause",
              ["Stage and name family", "Cause", "Buffers", "On clock nets", "Total (mW)"], table, keys=2)

    # Hold buffers by load
    holds = collections.defaultdict(lambda: collections.Counter())
    for instance, record in info.items():
        if "sinks" in record:
            counter = holds[(order.index(record["stage"]), record["stage"], record["cause"])]
            counter["Buffers"] += 1
            sinks = record["sinks"]
            counter[next(iter(sinks)) if len(sinks) == 1 else "Several kinds" if sinks else "No load"] += 1
            counter["Reach an SRAM input through logic"] += record["sram_cone"] and "SRAM inputs" not in sinks
            counter["Fed from an input port"] += record["from_port"]
    header = ["Buffers"] + SINK_KINDS + ["Several kinds", "No load", "Reach an SRAM input through logic",
                                         "Fed from an input port"]
    table = [[f"{stage}: {cause}", *[counter[column] for column in header]]
             for (_, stage, cause), counter in sorted(holds.items())]
    table.append(["Total", *[sum(row[index + 1] for row in table) for index in range(len(header))]])
    add_table(lines, records, name, "Hold buffers by the loads they reach through buffers",
              ["Stage and cause", *header], table,
              note="Each net is followed back from its loads through buffers. A buffer whose loads are of several "
              "kinds is counted once, under several kinds.")

    # SRAM macros
    table = []
    for instance in sorted(srams):
        cell, internal, switching, leakage, liberty = rows[instance]
        activity = []
        for pin in ("ce_in", "we_in", "clk"):
            if f"{instance}.{pin}" not in level["activity"]:
                fail(f"{name}: no activity for {instance}.{pin}")
            activity.append(level["activity"][f"{instance}.{pin}"])
        table.append([instance, cell, internal * 1e3, switching * 1e3, leakage * 1e3, macro_mw[cell],
                      liberty * 1e3 + macro_mw[cell], f"{activity[0][1]:.3f}", f"{activity[1][1]:.3f}",
                      f"{activity[2][0]:.4g}"])
    add_table(lines, records, name, "SRAM macros",
              ["Instance", "Cell", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Fixed (mW)", "Total (mW)",
               "ce_in duty", "we_in duty", "clk transitions (1/s)"], table)

    # Cells left unattributed
    loose = collections.Counter(record["family"] for record in info.values() if record["cause"] == "not attributed"
                                and record["stage"] != "synthesis" and record["kind"] != "fill")
    unfed = sum(1 for record in info.values() if record.get("fed") == "(no named load)")
    lines += [f"Cells inserted by the layout with no known cause: {sum(loose.values())}"
              + (f" ({', '.join(f'{family}* {count}' for family, count in loose.most_common())})" if loose else "")
              + f". Unnamed cells that feed no named cell or output port: {unfed}.", ""]
    progress(f"{name}: {sum(loose.values())} inserted cells with no known cause, {unfed} unnamed cells with no named load")


def main():
    parser = argparse.ArgumentParser(description="Break the sign-off power of each level down by group, unit, "
                                     "buffer cause and SRAM.")
    parser.add_argument("--tables", required=True, help="reStructuredText file to write")
    parser.add_argument("--run", default="", help="name of the sign-off run, for the title")
    parser.add_argument("--csv", required=True, help="CSV file to write")
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar="ARG",
                        help="NAME SIGNOFF_DIR LIMITS_TOML NETLIST [STAGE=]DEF ..., the DEFs in flow order and "
                        "the signed-off layout last; a partition's level is given too")
    args = parser.parse_args()

    levels = [load_level(spec) for spec in args.level]
    totals = {level["name"]: level["figures"]["power_mw"] for level in levels}
    title = f"Power breakdown of run {args.run}" if args.run else "Power breakdown"
    lines = [title, "=" * len(title), "",
             "Written by scripts/power_breakdown.py from the sign-off reports and stage layouts of the run.", ""]
    records = []
    for level in levels:
        fixed, partition = check_total(level, {key: value for key, value in totals.items() if key != level["name"]})
        progress(f"{level['name']}: classing {len(level['cells'])} cells")
        info = analyse(level, levels)
        report_level(level, info, fixed, partition, totals, lines, records)

    # Write the tables
    try:
        Path(args.tables).write_text("\n".join(lines) + "\n")
        with open(args.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(["level", "table", "row", "column", "value"])
            writer.writerows(records)
    except OSError as error:
        fail(f"cannot write: {error}")
    progress(f"wrote {args.tables} and {args.csv}")


main()
