#!/usr/bin/env python3
"""Broken copies of hand-off views"""

import argparse
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(description="Write a copy of a view with one fault.")
    parser.add_argument("source")
    parser.add_argument("target")
    how = parser.add_mutually_exclusive_group(required=True)
    how.add_argument("--drop-lef-pin", metavar="PIN", help="leave one pin out of a LEF macro")
    how.add_argument("--drop-gds-label", metavar="TEXT", help="remove every label TEXT from the GDS top cell")
    how.add_argument("--shift-arc", nargs=3, metavar=("PIN", "TYPE", "PS"),
                     help="add PS to the constraint tables of one timing arc of a Liberty pin")
    how.add_argument("--drop-module", metavar="MODULE", help="leave one module out of a Verilog netlist")
    how.add_argument("--drop-spef-net", action="store_true",
                     help="leave out the parasitics of the first net that drives a load")
    how.add_argument("--shift-input-delay", nargs=2, metavar=("PORT", "PS"),
                     help="add PS to the -max input delay of one port in an SDC file")
    return parser.parse_args()


def drop_lef_pin(text, pin):
    pattern = re.compile(rf"^  PIN {re.escape(pin)}\n.*?^  END {re.escape(pin)}\n", re.S | re.M)
    broken, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"break_view: found {count} pins {pin}")
    return broken


def shift_arc(text, pin, timing_type, shift):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        sys.exit(f"break_view: no pin {pin}")
    arc = text.find(f"timing_type : {timing_type};", start)
    following = text.find("pin(", start + 1)
    if arc < 0 or (0 <= following < arc):
        sys.exit(f"break_view: pin {pin} has no {timing_type} arc")
    end = text.find("timing()", arc)
    end = following if end < 0 or (0 <= following < end) else end

    def shifted_row(match):
        numbers = [f"{float(value) + shift:.2f}" for value in match.group(1).split(",")]
        return f'"{",".join(numbers)}"'

    def shifted_table(match):
        return re.sub(r'"([-0-9.,e]+)"', shifted_row, match.group(0))

    block = re.sub(r"values\(.*?\);", shifted_table, text[arc:end], flags=re.S)
    return text[:arc] + block + text[end:]


def drop_module(text, module):
    pattern = re.compile(rf"^module {re.escape(module)} \(.*?^endmodule\n", re.S | re.M)
    broken, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"break_view: found {count} modules {module}")
    return broken


def drop_spef_net(text):
    for match in re.finditer(r"^\*D_NET (\S+) .*?^\*END\n", text, re.S | re.M):
        connections = re.search(r"^\*CONN\n(.*?)^\*(CAP|RES|END)", match.group(0), re.S | re.M)
        if connections and len(re.findall(r"^\*[IP] ", connections.group(1), re.M)) >= 2:
            return text[:match.start()] + text[match.end():], match.group(1)
    sys.exit("break_view: no net with a load in the parasitics")


def shift_input_delay(text, port, shift):
    pattern = re.compile(rf"^set_input_delay (\S+) (.* -max .*\[get_ports \{{{re.escape(port)}\}}\])$", re.M)

    def shifted(match):
        return f"set_input_delay {float(match.group(1)) + shift:.4f} {match.group(2)}"

    broken, count = pattern.subn(shifted, text)
    if count != 1:
        sys.exit(f"break_view: found {count} -max input delays of {port}")
    return broken


def main():
    options = arguments()
    if options.drop_gds_label:
        import klayout.db as db
        layout = db.Layout()
        layout.read(options.source)
        top = layout.top_cell()
        removed = 0
        for index in layout.layer_indexes():
            shapes = top.shapes(index)
            for shape in list(shapes.each()):
                if shape.is_text() and shape.text_string == options.drop_gds_label:
                    shapes.erase(shape)
                    removed += 1
        if not removed:
            sys.exit(f"break_view: no label {options.drop_gds_label}")
        layout.write(options.target)
        print(f"break_view: removed {removed} labels {options.drop_gds_label} from {options.target}")
        return 0

    with open(options.source) as handle:
        text = handle.read()
    if options.drop_lef_pin:
        text = drop_lef_pin(text, options.drop_lef_pin)
        note = f"pin {options.drop_lef_pin} left out"
    elif options.shift_arc:
        pin, timing_type, shift = options.shift_arc
        text = shift_arc(text, pin, timing_type, float(shift))
        note = f"{timing_type} of {pin} moved by {shift} ps"
    elif options.drop_spef_net:
        text, net = drop_spef_net(text)
        note = f"parasitics of net {net} left out"
    elif options.shift_input_delay:
        port, shift = options.shift_input_delay
        text = shift_input_delay(text, port, float(shift))
        note = f"-max input delay of {port} moved by {shift} ps"
    else:
        text = drop_module(text, options.drop_module)
        note = f"module {options.drop_module} left out"
    with open(options.target, "w") as handle:
        handle.write(text)
    print(f"break_view: {note} in {options.target}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
