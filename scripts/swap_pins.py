#!/usr/bin/env python3
# ============================================================================
# swap_pins.py
# Copy of a DEF with two pins' placements exchanged
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a DEF in which two pins trade places.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--pins", nargs=2, required=True, metavar="PIN")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = open(args.def_file).read()
    section = re.search(r"^\s*PINS\s+\d+\s*;.*?^\s*END PINS\b", text, re.S | re.M)
    if not section:
        print(f"swap pins: {args.def_file} has no PINS section")
        return 1
    placement = r"(?:PLACED|FIXED|COVER)\s+\(\s*-?\d+\s+-?\d+\s*\)\s*\w+"
    found = {}
    for name in args.pins:
        match = re.search(rf"^\s*-\s+{re.escape(name)}\s[^;]*?({placement})", section.group(0), re.S | re.M)
        if not match:
            print(f"swap pins: no placed pin {name} in {args.def_file}")
            return 1
        found[name] = (section.start() + match.start(1), section.start() + match.end(1), match.group(1))

    first, second = (found[name] for name in args.pins)
    if first[0] > second[0]:
        first, second = second, first
    swapped = (text[:first[0]] + second[2] + text[first[1]:second[0]] + first[2] + text[second[1]:])
    with open(args.output, "w") as handle:
        handle.write(swapped)
    print(f"swap pins: {' and '.join(args.pins)} exchanged in {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
