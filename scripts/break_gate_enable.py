#!/usr/bin/env python3
# Clock gate with a wrong enable

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Write a copy of an RTL file in which one pbuf_clock_gate instance "
                                 "gets a wrong enable.")
parser.add_argument("source", help="RTL file")
parser.add_argument("output", help="the broken copy")
parser.add_argument("--instance", required=True, help="instance name of the clock gate")
change = parser.add_mutually_exclusive_group(required=True)
change.add_argument("--invert", action="store_true", help="invert the enable")
change.add_argument("--replace", nargs=2, metavar=("OLD", "NEW"), help="replace text within the enable")
arguments = parser.parse_args()

with open(arguments.source) as source:
    text = source.read()

# Find the instance and its enable connection
pattern = re.compile(r"pbuf_clock_gate\s*(#\s*\(.*?\)\s*)?" + re.escape(arguments.instance) + r"\s*\(", re.S)
found = list(pattern.finditer(text))
if len(found) != 1:
    sys.exit(f"break_gate_enable: expected one pbuf_clock_gate {arguments.instance} in {arguments.source}, "
             f"found {len(found)}")
connection = re.compile(r"\.enable\s*\(").search(text, found[0].end())
if not connection:
    sys.exit(f"break_gate_enable: {arguments.instance} has no enable connection")

# Take the expression up to the matching parenthesis
depth = 1
position = connection.end()
while depth:
    if position >= len(text):
        sys.exit(f"break_gate_enable: unbalanced enable connection of {arguments.instance}")
    depth += {"(": 1, ")": -1}.get(text[position], 0)
    position += 1
expression = text[connection.end():position - 1]

if arguments.invert:
    broken = f"!({expression.strip()})"
else:
    old, new = arguments.replace
    if expression.count(old) != 1:
        sys.exit(f"break_gate_enable: expected one '{old}' in the enable '{expression}'")
    broken = expression.replace(old, new)

with open(arguments.output, "w") as output:
    output.write(text[:connection.end()] + broken + text[position - 1:])
print(f"break_gate_enable: {arguments.instance} in {arguments.output} takes '{broken.strip()}' "
      f"for '{expression.strip()}'")
