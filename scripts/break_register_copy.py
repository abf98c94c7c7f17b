#!/usr/bin/env python3
# Register copy with a wrong input

import argparse
import sys

parser = argparse.ArgumentParser(description="Write a copy of an RTL file in which one statement that loads a "
                                 "register copy is replaced, so that the copy no longer follows its original.")
parser.add_argument("source", help="RTL file")
parser.add_argument("output", help="the broken copy")
parser.add_argument("--replace", nargs=2, required=True, metavar=("OLD", "NEW"),
                    help="text that occurs exactly once in the file (after --after), and its replacement")
parser.add_argument("--after", help="text that occurs exactly once in the file, ahead of OLD")
arguments = parser.parse_args()

with open(arguments.source) as source:
    text = source.read()

# Look only behind the anchor, when one is given
start = 0
if arguments.after:
    if text.count(arguments.after) != 1:
        sys.exit(f"break_register_copy: expected one '{arguments.after}' in {arguments.source}, "
                 f"found {text.count(arguments.after)}")
    start = text.index(arguments.after)

old, new = arguments.replace
if text[start:].count(old) != 1:
    sys.exit(f"break_register_copy: expected one '{old}' in {arguments.source}"
             f"{' after ' + repr(arguments.after) if arguments.after else ''}, found {text[start:].count(old)}")

with open(arguments.output, "w") as output:
    output.write(text[:start] + text[start:].replace(old, new))
print(f"break_register_copy: {arguments.output} takes '{new}' for '{old}'")
