#!/usr/bin/env python3
# ============================================================================
# mutate.py
# Copy of one RTL module with one text change applied
# ============================================================================

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--module", required=True)
    parser.add_argument("--rename", required=True)
    parser.add_argument("--find", required=True)
    parser.add_argument("--replace", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    # A written \n stands for a line break, so a change can span lines when
    # it is given on a make or shell command line.
    find = args.find.replace("\\n", "\n")
    replace = args.replace.replace("\\n", "\n")

    with open(args.source) as handle:
        text = handle.read()

    # The change must name exactly one place, so that a moved or edited line
    # stops the proof instead of proving the unchanged module.
    count = text.count(find)
    if count != 1:
        sys.exit(f"mutate.py: '{args.find}' occurs {count} times in {args.source}, not once")

    header = re.compile(r"\bmodule\s+" + re.escape(args.module) + r"\b")
    if len(header.findall(text)) != 1:
        sys.exit(f"mutate.py: module {args.module} is not declared once in {args.source}")

    text = text.replace(find, replace)
    text = header.sub("module " + args.rename, text)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
