#!/usr/bin/env python3
"""DEF with one spare input left floating"""

import argparse
import re
import sys


def arguments():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF in which one input of a spare cell is taken "
                                     "off its tie net.")
    parser.add_argument("def_file")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="spare")
    parser.add_argument("--retie", metavar="SPARE/PIN",
                        help="put this wired input of a used spare back on its own tie net instead")
    return parser.parse_args()


def retie(options):
    """Move one pin of a used spare from its net back onto the tie net that the placement made for it."""
    spare, pin = options.retie.split("/")
    pair = re.compile(r"\(\s+%s\s+%s\s+\)" % (re.escape(spare), re.escape(pin)))
    tie_net = f"{spare}_{pin}_tie_net"
    in_nets = False
    moved = False
    tied = False
    with open(options.def_file) as source, open(options.output, "w") as output:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and not moved and pair.search(line) and not line.lstrip().startswith(f"- {tie_net} "):
                line = pair.sub("", line, count=1)
                moved = True
            elif in_nets and line.lstrip().startswith(f"- {tie_net} "):
                line = line.replace(f"- {tie_net} ", f"- {tie_net} ( {spare} {pin} ) ", 1)
                tied = True
            output.write(line)
    if not moved or not tied:
        sys.exit(f"break_spare_tie: {options.retie} or {tie_net} not found in {options.def_file}")
    print(f"break_spare_tie: {options.retie} put back on {tie_net} in {options.output}")


def main():
    options = arguments()
    if options.retie:
        retie(options)
        return
    connection = re.compile(r"\(\s+(%s_\d+_\w+)\s+(\w+)\s+\)" % re.escape(options.prefix))
    in_nets = False
    broken = None
    with open(options.def_file) as source, open(options.output, "w") as output:
        for line in source:
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets and broken is None and "_tie_net " in line:
                for found in connection.finditer(line):
                    if not found.group(1).endswith("_tie"):
                        broken = f"{found.group(1)}/{found.group(2)}"
                        line = line[:found.start()] + line[found.end():]
                        break
            output.write(line)
    if broken is None:
        sys.exit(f"break_spare_tie: no spare input on a tie net in {options.def_file}")
    print(f"break_spare_tie: {broken} taken off its tie net in {options.output}")


if __name__ == "__main__":
    main()
