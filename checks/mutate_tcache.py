#!/usr/bin/env python3
# Translation cache mutant

import argparse
import sys

parser = argparse.ArgumentParser(description="Write a copy of pbuf_tcache with one bit of the replacement "
                                 "pointer increment inverted.")
parser.add_argument("source", help="the RTL of pbuf_tcache")
parser.add_argument("output", help="the mutated copy")
parser.add_argument("--bit", type=int, choices=range(4), default=2, help="bit of 'victim + 1'b1' to invert")
arguments = parser.parse_args()

with open(arguments.source) as source:
    text = source.read()

# Invert one bit of the sum, as the sign-off mutant does at the adder's output
increment = "victim <= victim + 1'b1;"
found = text.count(increment)
if found != 1:
    sys.exit(f"mutate_tcache: expected one '{increment}' in {arguments.source}, found {found}")
mask = 1 << arguments.bit
text = text.replace(increment, f"victim <= (victim + 1'b1) ^ INDEX_BITS'({mask});")

with open(arguments.output, "w") as output:
    output.write(text)
print(f"mutate_tcache: {arguments.output} inverts bit {arguments.bit} of the replacement pointer increment")
