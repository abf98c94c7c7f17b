#!/usr/bin/env python3
# Drop the candidate's second names of nets that the golden names

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("golden")
    parser.add_argument("candidate")
    parser.add_argument("output")
    parser.add_argument("--top", required=True)
    args = parser.parse_args()

    try:
        golden = json.load(open(args.golden))["modules"][args.top]["netnames"]
        design = json.load(open(args.candidate))
        netnames = design["modules"][args.top]["netnames"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"prefer_golden_names: cannot read the netlists: {error}")

    # Find the bits that carry a name of the golden
    golden_bits = set()
    for name, net in netnames.items():
        if name in golden:
            golden_bits.update(bit for bit in net["bits"] if isinstance(bit, int))

    # Drop each other name whose bits all carry a golden name
    # A register declared inside a generate block and assigned to the array that release 1.1 declared has both
    # names on one net, and the checker may pick either.
    dropped = [name for name, net in netnames.items()
               if name not in golden and net["bits"] and all(bit in golden_bits for bit in net["bits"])]
    for name in dropped:
        del netnames[name]
    json.dump(design, open(args.output, "w"))
    print(f"prefer_golden_names: {len(dropped)} second names dropped")


if __name__ == "__main__":
    main()
