#!/usr/bin/env python3
"""Load enable duty tables"""

import argparse
import re
import sys

CHECK = "enable_duty"

# Register groups: label, enable condition, whether the group counts towards the flop-weighted totals
GROUPS = {
    "port.queue_entry": ("queue entry", "push && queue_tail[i]", True),
    "port.t_fields": ("T fields", "t_load", True),
    "port.t_fields_pop": ("T fields, request taken", "pop", False),
    "tcache.entry": ("cache entry", "fill_valid && victim == i", True),
    "tcache.entry_valid_load": ("entry_valid", "reset, fill of i or shoot_match[i]", True),
    "tcache.entry_valid_change": ("entry_valid, changed", "entry_valid[i] toggles", False),
    "tcache.victim": ("victim", "reset or fill_valid", True),
    "bank.hold": ("bank input hold", "granted", True),
    "bank.output": ("bank output", "read_q", True),
    "regs.counter": ("counter", "reset, pulse_q[i] or APB write", True),
    "alloc.bitmap": ("free bitmap", "reset, allocate or exit of page i", True),
    "alloc.held_page": ("held_page stage", "held_valid of the stage before (u_shoot)", True),
    "alloc.tag": ("free slot tag", "take && tail == i", True),
    "alloc.update": ("u_addr, u_word, u_page, u_slot", "update_valid", True),
    "alloc.release_slot": ("release_slot", "u_valid", True),
    "alloc.clear_addr": ("clear_addr", "reset or clearing", True),
    "walk.saved": ("saved_tag, saved_write", "walk_ready[k]", True),
    "walk.e_lane": ("e_free, e_port, e_tag, e_write", "grant_valid[lane]", True),
    "walk.fill": ("fill_status_q, fill_ppage_q", "R_FILL for port k", True),
}

# Per-bench instance counts of every group that the monitor reports
EXPECTED = {
    "top": {
        **{name: 4 for name in GROUPS if name.startswith(("port.", "tcache."))},
        "bank.hold": 8, "bank.output": 8, "sram.data": 8, "regs.counter": 1,
        **{name: 1 for name in GROUPS if name.startswith(("alloc.", "walk."))},
        "sram.table_a": 1, "sram.table_b": 1,
        "table.read_used": 1, "table.read_bypassed": 1, "table.read_reached": 1,
    },
    "partition": {"bank.hold": 4, "bank.output": 4, "sram.data": 4},
}

# Counters that may truthfully stay at zero in a whole run
MAY_BE_ZERO = {"table.read_bypassed"}

LINE = re.compile(r"^DUTY (\S+) group=(\S+) flops=(\d+) width=(\d+) cycles=(\d+) cycles_after=(\d+) "
                  r"any=(\d+) any_after=(\d+) hits=([\d,]+) hits_after=([\d,]+)$")


class DutyError(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Tabulate the enable duties that the bound monitor printed.")
    parser.add_argument("--top", help="log of the top bench run")
    parser.add_argument("--partition", help="log of the partition bench run")
    options = parser.parse_args()
    if not options.top and not options.partition:
        parser.error("give --top, --partition or both")
    return options


def read_log(bench, path):
    """The monitor's records of one run, once the run is seen to have passed."""
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise DutyError(f"{bench}: cannot read {path}: {error}")

    # Take the bench verdict from its own lines, ahead of the monitor's and the simulator's
    own = [line for line in lines if not line.startswith(("DUTY ", "- "))]
    if not own or own[-1] != "BENCH PASS":
        raise DutyError(f"{bench}: the bench printed no BENCH PASS (last line: {own[-1] if own else 'none'})")

    records = []
    for line in lines:
        if not line.startswith("DUTY "):
            continue
        match = LINE.match(line)
        if not match:
            raise DutyError(f"{bench}: cannot read the monitor line {line}")
        path_name, group = match.group(1), match.group(2)
        flops, width, cycles, cycles_after, any_whole, any_after = (int(match.group(i)) for i in range(3, 9))
        hits = [int(word) for word in match.group(9).split(",")]
        hits_after = [int(word) for word in match.group(10).split(",")]
        if len(hits) != width or len(hits_after) != width:
            raise DutyError(f"{bench}: {path_name} gives {len(hits)} counts for a width of {width}")
        records.append({"path": path_name.rsplit(".", 1)[0], "group": group, "flops": flops, "width": width,
                        "cycles": cycles, "cycles_after": cycles_after, "any": any_whole, "any_after": any_after,
                        "hits": hits, "hits_after": hits_after})
    return records


def check_records(bench, records):
    """Demand every expected instance, a clock at each, and some enable in every group."""
    faults = []
    found = {}
    for record in records:
        found.setdefault(record["group"], []).append(record)
        if record["cycles"] == 0 or record["cycles_after"] == 0:
            faults.append(f"{bench}: {record['path']} {record['group']} counted {record['cycles']} clock edges, "
                          f"{record['cycles_after']} after reset")
    for group, count in EXPECTED[bench].items():
        if len(found.get(group, [])) != count:
            faults.append(f"{bench}: {len(found.get(group, []))} instances of {group}, expected {count}")
        elif group not in MAY_BE_ZERO and sum(sum(r["hits"]) for r in found[group]) == 0:
            faults.append(f"{bench}: {group} was never enabled in any instance")
    for group in found:
        if group not in EXPECTED[bench]:
            faults.append(f"{bench}: unexpected group {group}")
    return found, faults


def duty(hits, width, cycles):
    return sum(hits) / (width * cycles)


def group_table(bench, found):
    """Per group: flops, instances, mean duty per enable, duty of any enable, and each instance."""
    print(f"\n{bench}: register groups (duty = enabled cycles / clock edges, mean over the enables of a group)")
    header = (f"{'group':31} {'enable':40} {'flops':>5} {'inst':>4} {'total':>6} {'whole':>6} {'after':>6} "
              f"{'any':>6} {'any af':>6}  per instance (whole run)")
    print(header)
    print("-" * len(header))
    weighted = [0.0, 0.0, 0]
    for group, (label, condition, counted) in GROUPS.items():
        if group not in found:
            continue
        records = found[group]
        per_instance = records[0]["flops"] * records[0]["width"]
        total = per_instance * len(records)
        whole = sum(sum(r["hits"]) for r in records) / sum(r["width"] * r["cycles"] for r in records)
        after = sum(sum(r["hits_after"]) for r in records) / sum(r["width"] * r["cycles_after"] for r in records)
        any_whole = sum(r["any"] for r in records) / sum(r["cycles"] for r in records)
        any_after = sum(r["any_after"] for r in records) / sum(r["cycles_after"] for r in records)
        instances = " ".join(f"{duty(r['hits'], r['width'], r['cycles']):.3f}" for r in records)
        any_columns = f"{any_whole:6.3f} {any_after:6.3f}" if records[0]["width"] > 1 else f"{'':6} {'':6}"
        mark = "" if counted else "*"
        print(f"{label + mark:31} {condition:40} {per_instance:5d} {len(records):4d} {total:6d} {whole:6.3f} "
              f"{after:6.3f} {any_columns}  {instances}")
        if counted:
            weighted[0] += total * whole
            weighted[1] += total * after
            weighted[2] += total
    if weighted[2]:
        print(f"{'flop-weighted':31} {'':40} {'':5} {'':4} {weighted[2]:6d} {weighted[0] / weighted[2]:6.3f} "
              f"{weighted[1] / weighted[2]:6.3f}")
    if any(group in found and not counted for group, (_, _, counted) in GROUPS.items()):
        print("* another view of the row above it, left out of the flop-weighted figures")


def sram_table(bench, found):
    """Per macro: edges, enabled cycles, write enable, writes, reads and the reads that were used."""
    print(f"\n{bench}: SRAMs (counts after reset, enable duty also over the whole run)")
    header = (f"{'macro':34} {'edges':>6} {'ce':>6} {'whole':>6} {'after':>6} {'we_in':>6} {'writes':>6} "
              f"{'reads':>6} {'used':>6} {'needed':>6}")
    print(header)
    print("-" * len(header))
    rows = []
    outputs = {r["path"]: r for r in found.get("bank.output", [])}
    for record in found.get("sram.data", []):
        output = outputs.get(record["path"])
        if output is None:
            raise DutyError(f"{bench}: no output register count for {record['path']}")
        rows.append((record["path"] + ".u_sram", record, output["hits_after"][0]))
    for lane, group in enumerate(("sram.table_a", "sram.table_b")):
        for record in found.get(group, []):
            used = found["table.read_used"][0]["hits_after"][lane]
            rows.append((record["path"] + ".u_" + group.split(".")[1], record, used))
    for name, record, used in rows:
        enabled, write_enable, writes = record["hits_after"]
        edges = record["cycles_after"]
        print(f"{name:34} {edges:6d} {enabled:6d} {record['hits'][0] / record['cycles']:6.3f} "
              f"{enabled / edges:6.3f} {write_enable:6d} {writes:6d} {enabled - writes:6d} {used:6d} "
              f"{(writes + used) / edges:6.3f}")
    if "table.read_reached" in found:
        reached = found["table.read_reached"][0]["hits_after"]
        bypassed = found["table.read_bypassed"][0]["hits_after"]
        used = found["table.read_used"][0]["hits_after"]
        for lane, name in enumerate(("u_table_a", "u_table_b")):
            print(f"{name}: {reached[lane]} reads reached the lane register, {bypassed[lane]} were replaced by the "
                  f"update bypass and {reached[lane] - bypassed[lane] - used[lane]} were discarded by a replay, a park "
                  f"or a free that lost the update stage")


def detail(bench, records):
    """Enabled cycles of every instance, summed over the enables of its group."""
    print(f"\n{bench}: enabled cycles per instance (whole run, then after reset)")
    for record in sorted(records, key=lambda r: (r["group"], r["path"])):
        if record["group"] not in GROUPS:
            continue
        print(f"{record['group']:26} {record['path']:44} {sum(record['hits']):7d} / {record['width']} x "
              f"{record['cycles']:6d}   {sum(record['hits_after']):7d} / {record['width']} x {record['cycles_after']:6d}")


def main():
    options = arguments()
    faults = []
    for bench, path in (("top", options.top), ("partition", options.partition)):
        if not path:
            continue
        print(f"{CHECK}: reading the {bench} run {path}")
        try:
            records = read_log(bench, path)
            found, bench_faults = check_records(bench, records)
        except DutyError as error:
            faults.append(str(error))
            continue
        if bench_faults:
            faults.extend(bench_faults)
            continue
        clocks = sorted({(r["path"], r["cycles"], r["cycles_after"]) for r in found["bank.hold"]})
        print(f"{bench}: clock edges per bank, whole run and after reset: "
              + ", ".join(f"{path.rsplit('.', 1)[-1]} {whole}/{after}" for path, whole, after in clocks))
        try:
            group_table(bench, found)
            sram_table(bench, found)
            detail(bench, records)
        except DutyError as error:
            faults.append(str(error))
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"{CHECK}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
