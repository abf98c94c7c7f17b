#!/usr/bin/env python3
"""Figures of the partition SRAM gating estimate"""

import argparse
import csv
import json
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from session_log import SessionError, number, read_results  # noqa: E402

NAME = "gating_estimate"
PARTITION_BANKS = [4, 5, 6, 7]
TOP_BANKS = [0, 1, 2, 3]
SHARE = re.compile(r"^([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (.+)$")
SRAM_ROW = re.compile(r"^\S+\.u_bank([0-7])\.u_sram\s+(\d+)\s+(\d+)\s+([0-9.]+)\s+([0-9.]+)\s")
SRAM_INPUT = re.compile(r"^u_bank([4-7])\.u_sram\.u_macro/(addr_in|wd_in|we_in)")
GATE_NAME = re.compile(r"^(u_bank[0-3]\.u_sram\.|u_walk\.u_table_[ab]\.).*u_icg$")


class InputError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Print the figures of the partition SRAM gating estimate.")
    parser.add_argument("--timer", required=True, help="folder of the timer session logs")
    parser.add_argument("--power", required=True, help="CSV of make power-breakdown")
    parser.add_argument("--duty", required=True, help="summary of make enable-duty")
    parser.add_argument("--top-report", required=True, help="the top's sign-off report.json")
    parser.add_argument("--partition-report", required=True, help="pbuf_sw's sign-off report.json")
    parser.add_argument("--top-instances", required=True, help="the top's sign-off power per instance")
    parser.add_argument("--partition-timing", required=True, help="pbuf_sw's sign-off timing table at FF")
    return parser.parse_args()


def opened(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    return open(path, newline="")


def span(values, digits=1, unit=""):
    low, high = min(values), max(values)
    if f"{low:.{digits}f}" == f"{high:.{digits}f}":
        return f"{low:.{digits}f}{unit}"
    return f"{low:.{digits}f} to {high:.{digits}f}{unit}"


def signed_span(values, digits=1):
    low, high = min(values), max(values)
    return f"{low:+.{digits}f} to {high:+.{digits}f}"


# Timer sessions
def session(folder, name, keys, optional=(), flat=True):
    path = os.path.join(folder, name)
    results = read_results(path, (["unannotated"] if flat else []) + keys, optional)
    if flat:
        unannotated = int(number(path, "unannotated", results["unannotated"][0][0]))
        if unannotated:
            raise SessionError(f"{path}: {unannotated} loaded nets carry no parasitics")
    return path, results


def by_bank(path, results, key, width, banks):
    table = {}
    for words in results.get(key, []):
        if len(words) < width:
            raise SessionError(f"{path}: cannot read the result {key} {' '.join(words)}")
        table[int(number(path, key, words[0]))] = words[1:]
    missing = [bank for bank in banks if bank not in table]
    if missing:
        raise SessionError(f"{path}: no result {key} for bank {', '.join(map(str, missing))}")
    return table


def timer_figures(folder):
    figures = {}
    for corner in ("SS", "TT", "FF"):
        path, results = session(folder, f"sram_paths_{corner}.log",
                                ["lead", "driver", "gate_enable", "input_hold", "sram_enable"])
        lead = by_bank(path, results, "lead", 5, TOP_BANKS + PARTITION_BANKS)
        hold = by_bank(path, results, "input_hold", 3, TOP_BANKS + PARTITION_BANKS)
        enable = by_bank(path, results, "sram_enable", 5, PARTITION_BANKS)
        driver = by_bank(path, results, "driver", 5, PARTITION_BANKS)
        gates = {}
        for words in results["gate_enable"]:
            if len(words) != 3:
                raise SessionError(f"{path}: cannot read the result gate_enable {' '.join(words)}")
            gates[words[0]] = number(path, "gate_enable", words[1])
        missing = [f"bank{bank}" for bank in TOP_BANKS if f"bank{bank}" not in gates]
        if missing:
            raise SessionError(f"{path}: no gate enable for {', '.join(missing)}")
        figures[corner] = {
            "lead": {bank: number(path, "lead", words[2]) for bank, words in lead.items()},
            "input_hold": {bank: number(path, "input_hold", words[0]) for bank, words in hold.items()},
            "enable_setup": {bank: number(path, "sram_enable", words[0]) for bank, words in enable.items()},
            "slew": {bank: number(path, "driver", words[2]) for bank, words in driver.items()},
            "wire": {bank: number(path, "driver", words[3]) for bank, words in driver.items()},
            "gate_enable": {bank: gates[f"bank{bank}"] for bank in TOP_BANKS},
        }

        path, results = session(folder, f"clock_cells_{corner}.log", ["delay"], ["power"], flat=False)
        delay = by_bank(path, results, "delay", 6, PARTITION_BANKS)
        figures[corner]["delay"] = {bank: {way: number(path, "delay", words[index])
                                           for index, way in ((2, "free"), (3, "place"), (4, "behind"))}
                                    for bank, words in delay.items()}
        if corner == "TT":
            power = {}
            for words in results.get("power", []):
                if len(words) != 8 or words[0] not in ("free", "place", "behind"):
                    raise SessionError(f"{path}: cannot read the result power {' '.join(words)}")
                way, bank, role = words[0], int(words[1]), words[2]
                power[(way, bank, role)] = [1e3 * number(path, "power", text) for text in words[4:8]]
            for bank in PARTITION_BANKS:
                for key in (("free", bank, "buffer"), ("free", bank, "sram"), ("place", bank, "gate"),
                            ("place", bank, "sram"), ("behind", bank, "buffer"), ("behind", bank, "gate")):
                    if key not in power:
                        raise SessionError(f"{path}: no power for {' '.join(map(str, key))}")
            figures["power"] = power

    for place in ("place", "behind"):
        for corner in ("SS", "FF"):
            path, results = session(folder, f"gate_{place}_{corner}.log", ["trial"])
            trial = by_bank(path, results, "trial", 5, PARTITION_BANKS)
            figures[f"{place}_{corner}"] = {
                bank: dict(zip(("lead", "enable_setup", "enable_hold", "input_hold"),
                               (number(path, "trial", text) for text in words)))
                for bank, words in trial.items()}
    return figures


# Power breakdown
def power_table(path):
    table = {}
    with opened(path) as handle:
        reader = csv.DictReader(handle)
        for row in reader:
            table[(row["level"], row["table"], row["row"], row["column"])] = row["value"]
    if not table:
        raise InputError(f"{path} holds no rows")
    return table


def cell(table, path, level, name, row, column, prefix=False):
    if prefix:
        rows = {key[2] for key in table if key[:2] == (level, name) and key[2].startswith(row)}
        if len(rows) != 1:
            raise InputError(f"{path}: expected one row {row}* in {level} {name}, found {len(rows)}")
        row = rows.pop()
    key = (level, name, row, column)
    if key not in table or table[key] == "":
        raise InputError(f"{path}: no {column} for {row} in {level} {name}")
    try:
        return float(table[key])
    except ValueError:
        raise InputError(f"{path}: cannot read '{table[key]}' as {column} for {row}")


# Enable duty
def duties(path):
    found = {}
    section = None
    passed = False
    with opened(path) as handle:
        for line in handle:
            if line.startswith("top: SRAMs"):
                section = "top"
            elif line.startswith("partition: SRAMs"):
                section = "partition"
            elif not line.strip():
                section = None
            elif line.strip() == "enable_duty: PASS":
                passed = True
            elif section and ".u_bank" in line:
                match = SRAM_ROW.match(line)
                if not match:
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
                found[(section, int(match.group(1)))] = float(match.group(4))
    if not passed:
        raise InputError(f"{path} does not end with enable_duty: PASS")
    missing = [f"{section} bank {bank}" for section in ("top", "partition") for bank in PARTITION_BANKS
               if (section, bank) not in found]
    if missing:
        raise InputError(f"{path}: no SRAM duty for {', '.join(missing)}")
    return found


# Sign-off results
def report(path):
    with opened(path) as handle:
        checks = json.load(handle).get("checks", {})
    try:
        power = float(checks["power"]["figures"]["power_mw"]["value"])
    except (KeyError, TypeError, ValueError):
        raise InputError(f"{path} holds no power figure")
    drops = {}
    for item in checks.get("ir", {}).get("items", []):
        name = item.get("name", "")
        match = SHARE.match(item.get("text", ""))
        if not name.startswith("drop/") or not match:
            raise InputError(f"{path}: cannot read the ir item {name} '{item.get('text')}'")
        drops[name[len("drop/"):]] = {"pct": float(match.group(1)), "limit": float(match.group(2)),
                                      "mv": float(match.group(3)), "at": match.group(4)}
    if not drops:
        raise InputError(f"{path} holds no ir drops")
    return power, drops


def top_gates(path):
    gates = {}
    with opened(path) as handle:
        header = [word.strip() for word in handle.readline().split("\t")]
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {' '.join(header)}")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if GATE_NAME.match(words[0]):
                try:
                    gates[words[0]] = [1e3 * float(text) for text in words[2:6]]
                except (ValueError, IndexError):
                    raise InputError(f"{path}: cannot read '{line.strip()}'")
    if len(gates) != 6:
        raise InputError(f"{path}: expected the six SRAM clock gates of the top, found {len(gates)}")
    return gates


def signoff_hold(path):
    hold = {}
    with opened(path) as handle:
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if words[:3] == ["sdc", "create_clock", "-name"] and words[3] == "clk":
                period = float(words[5])
                if not 0.1 < period < 10:
                    raise InputError(f"{path}: the clock period {period} is not in ns")
            if words[:3] == ["slack", "min", "hold"]:
                match = SRAM_INPUT.match(words[5])
                if match:
                    bank = int(match.group(1))
                    hold[bank] = min(hold.get(bank, 1e9), 1e3 * float(words[4]))
    missing = [bank for bank in PARTITION_BANKS if bank not in hold]
    if missing:
        raise InputError(f"{path}: no SRAM input hold for bank {', '.join(map(str, missing))}")
    return hold


def main():
    options = arguments()
    try:
        print(f"{NAME}: reading the timer sessions in {options.timer}")
        timer = timer_figures(options.timer)
        print(f"{NAME}: reading {options.power}")
        table = power_table(options.power)
        print(f"{NAME}: reading {options.duty}")
        duty = duties(options.duty)
        print(f"{NAME}: reading the sign-off reports")
        top_power, top_drops = report(options.top_report)
        partition_power, partition_drops = report(options.partition_report)
        gates = top_gates(options.top_instances)
        hold_signoff = signoff_hold(options.partition_timing)

        power_csv = options.power
        macro = {bank: f"u_bank{bank}.u_sram.u_macro" for bank in PARTITION_BANKS}
        internal = {bank: cell(table, power_csv, "pbuf_sw", "SRAM macros", macro[bank], "Internal (mW)")
                    for bank in PARTITION_BANKS}
        edges = {bank: cell(table, power_csv, "pbuf_sw", "SRAM macros", macro[bank], "clk transitions (1/s)")
                 for bank in PARTITION_BANKS}
        activity_duty = {bank: cell(table, power_csv, "pbuf_sw", "SRAM macros", macro[bank], "ce_in duty")
                         for bank in PARTITION_BANKS}
        views = cell(table, power_csv, "pbuf_sw", "Power by group", "SRAM macros, Liberty", "Internal (mW)")
        buffer_group = "Buffers by inserting stage and cause"
        sram_buffers = cell(table, power_csv, "pbuf_sw", buffer_group, "cts, clkbuf_sram", "Total (mW)", True)
        sram_buffer_count = cell(table, power_csv, "pbuf_sw", buffer_group, "cts, clkbuf_sram", "Buffers", True)
        hold_group = "Hold buffers by the loads they reach through buffers"
        late_hold = cell(table, power_csv, "pbuf_sw", hold_group, "eco: hold", "Buffers", True)
        late_hold_sram = (cell(table, power_csv, "pbuf_sw", hold_group, "eco: hold", "SRAM inputs", True)
                          + cell(table, power_csv, "pbuf_sw", hold_group, "eco: hold",
                                 "Reach an SRAM input through logic", True))
        late_hold_power = cell(table, power_csv, "pbuf_sw", buffer_group, "eco, hold", "Total (mW)", True)
    except (InputError, SessionError, OSError, ValueError, KeyError) as error:
        print(f"FAIL: {error}")
        print(f"{NAME}: FAIL")
        return 1

    # Power at TT
    print()
    print("Power at TT (make power-breakdown, make enable-duty, sign-off report.json)")
    for bank in PARTITION_BANKS:
        print(f"  u_bank{bank} view clock power {internal[bank]:.3f} mW = {1e12 * 1e-3 * internal[bank] / edges[bank]:.3f}"
              f" pJ x {edges[bank]:.4g} edges/s, ce_in duty: partition bench {duty[('partition', bank)]:.3f},"
              f" sign-off activity {activity_duty[bank]:.3f}, top workload {duty[('top', bank)]:.3f}")
    savings = {
        "partition bench": sum(internal[bank] * (1 - duty[("partition", bank)]) for bank in PARTITION_BANKS),
        "sign-off activity": sum(internal[bank] * (1 - activity_duty[bank]) for bank in PARTITION_BANKS),
        "top workload": sum(internal[bank] * (1 - duty[("top", bank)]) for bank in PARTITION_BANKS),
    }
    for source, saving in savings.items():
        print(f"  view clock power removed by the gates, duty of the {source}: {saving:.2f} mW")
    power = timer["power"]
    cells_saving = sum(power[("free", bank, "sram")][0] - power[("place", bank, "sram")][0] for bank in PARTITION_BANKS)
    print(f"  the same from the single-cell session on the sign-off activity: {cells_saving:.2f} mW")
    free_drivers = sum(power[("free", bank, "buffer")][3] for bank in PARTITION_BANKS)
    place_drivers = sum(power[("place", bank, "gate")][3] for bank in PARTITION_BANKS)
    behind_drivers = sum(power[("behind", bank, "buffer")][3] + power[("behind", bank, "gate")][3]
                         for bank in PARTITION_BANKS)
    print(f"  SRAM clock buffers, power breakdown: {sram_buffer_count:.0f} buffers, {sram_buffers:.3f} mW")
    print(f"  SRAM clock drivers, single-cell session: buffers {free_drivers:.3f} mW, gates in their place"
          f" {place_drivers:.3f} mW ({place_drivers - free_drivers:+.3f}), gates behind them"
          f" {behind_drivers:.3f} mW ({behind_drivers - free_drivers:+.3f})")
    central = savings["partition bench"] - (place_drivers - free_drivers)
    net = [saving - (drivers - free_drivers) for saving in savings.values()
           for drivers in (place_drivers, behind_drivers)]
    print(f"  partition: {partition_power:.2f} mW, views' clock power {views:.2f} mW; with the gates"
          f" {partition_power - central:.1f} mW ({span([partition_power - value for value in net])} mW),"
          f" a saving of {central:.1f} mW ({span(net)} mW)")
    print(f"  top: {top_power:.2f} mW; with the gates {top_power - central:.1f} mW"
          f" ({span([top_power - value for value in net])} mW)")
    today = list(gates.values())
    print(f"  top's six SRAM gates today: {span([1e3 * values[3] for values in today])} uW each,"
          f" leakage {span([1e3 * values[2] for values in today], 3)} uW")
    for way in ("place", "behind"):
        new = [power[(way, bank, "gate")] for bank in PARTITION_BANKS]
        print(f"  four new gates {way}: {1e3 * sum(values[3] for values in new):.1f} uW"
              f" ({span([1e3 * values[3] for values in new], 2)} uW each, leakage"
              f" {span([1e3 * values[2] for values in new], 3)} uW)")

    # Clock and enable timing
    print()
    print("Timing (timer sessions on the release's netlists and parasitics, mode func)")
    slews = [timer["TT"]["slew"][bank] for bank in PARTITION_BANKS]
    print(f"  SRAM clock buffer input slew at TT: {span(slews)} ps, macro clock wire"
          f" {span([timer['TT']['wire'][bank] for bank in PARTITION_BANKS], 3)} fF")
    for corner in ("SS", "FF"):
        delay = timer[corner]["delay"]
        print(f"  {corner}: gate in the buffer's place drives the macro clock"
              f" {span([delay[bank]['free'] - delay[bank]['place'] for bank in PARTITION_BANKS])} ps sooner,"
              f" a gate behind the buffer {span([delay[bank]['behind'] - delay[bank]['free'] for bank in PARTITION_BANKS])}"
              f" ps later")
    print(f"  SS enable slack: top banks 0 to 3 gate ENA {signed_span(list(timer['SS']['gate_enable'].values()))} ps,"
          f" partition ce_in today {signed_span(list(timer['SS']['enable_setup'].values()))} ps")
    for place in ("place", "behind"):
        print(f"  SS enable slack, gates {place}: "
              f"{signed_span([timer[place + '_SS'][bank]['enable_setup'] for bank in PARTITION_BANKS])} ps")
    for corner in ("SS", "FF"):
        lead = timer[corner]["lead"]
        delay = timer[corner]["delay"]
        place_lead = [lead[bank] + delay[bank]["free"] - delay[bank]["place"] for bank in PARTITION_BANKS]
        print(f"  {corner} SRAM clock ahead of its bank's registers: top gated"
              f" {span([lead[bank] for bank in TOP_BANKS])} ps, partition today"
              f" {span([lead[bank] for bank in PARTITION_BANKS])} ps, gates in place {span(place_lead)} ps"
              f" (the trial without wires reads"
              f" {span([timer['place_' + corner][bank]['lead'] for bank in PARTITION_BANKS])}),"
              f" gates behind {span([timer['behind_' + corner][bank]['lead'] for bank in PARTITION_BANKS])} ps")

    # SRAM input hold at FF
    delay = timer["FF"]["delay"]
    flat = timer["FF"]["input_hold"]
    place_hold = [hold_signoff[bank] + delay[bank]["free"] - delay[bank]["place"] for bank in PARTITION_BANKS]
    behind_hold = [hold_signoff[bank] + timer["behind_FF"][bank]["input_hold"] - flat[bank]
                   for bank in PARTITION_BANKS]
    print(f"  FF SRAM input hold: sign-off {signed_span(list(hold_signoff.values()))} ps, flat session"
          f" {signed_span([flat[bank] for bank in PARTITION_BANKS])} ps; with gates in place"
          f" {signed_span(place_hold)} ps, behind {signed_span(behind_hold)} ps before repair")
    print(f"  late hold buffers (eco stage): {late_hold_sram:.0f} of {late_hold:.0f} reach SRAM inputs,"
          f" all {late_hold_power:.3f} mW")

    # Static IR drop
    print()
    print("Static IR drop (sign-off report.json, scaled; no solve was run with the lowered currents)")
    supply = partition_drops["VSS"]["mv"] / partition_drops["VSS"]["pct"] * 1e-1
    saving = savings["partition bench"]
    partition_factor = (partition_power - saving) / partition_power
    top_factor = (top_power - saving) / top_power
    print(f"  supply {supply:.2f} V, partition current {partition_power / supply:.1f} mA, removed"
          f" {saving / supply:.1f} mA ({100 * (1 - partition_factor):.0f}% of the partition's,"
          f" {100 * (1 - top_factor):.0f}% of the top's)")
    estimate = {}
    for level, drops, rails in (("pbuf_sw", partition_drops, ("VDD_SW", "VSS")),
                                ("top", top_drops, ("VDD_SW", "VSS"))):
        for rail in rails:
            if rail not in drops:
                print(f"FAIL: no {rail} drop for {level}")
                print(f"{NAME}: FAIL")
                return 1
            drop = drops[rail]
            if level == "top" and rail == "VDD_SW":
                low = high = drop["pct"] * partition_factor
            elif level == "top":
                low, high = drop["pct"] * top_factor, drop["pct"]
            else:
                low, high = drop["pct"] * partition_factor, drop["pct"]
            estimate[(level, rail)] = (low, high)
            print(f"  {level} {rail}: {drop['pct']:.3f}% (limit {drop['limit']}%) at {drop['at']};"
                  f" with the gates {span([low, high], 3)}%")
    for rail in ("VDD_SW", "VSS"):
        today = top_drops[rail]["pct"] + partition_drops[rail]["pct"]
        low = estimate[("top", rail)][0] + estimate[("pbuf_sw", rail)][0]
        high = estimate[("top", rail)][1] + estimate[("pbuf_sw", rail)][1]
        print(f"  summed {rail}: {today:.2f}%; with the gates {span([low, high], 2)}%")

    print()
    print(f"{NAME}: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
