#!/usr/bin/env python3
# ============================================================================
# break_netlist.py
# Netlist copy with one pin of one instance tied off
# ============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description="Copy a netlist and tie one instance pin to a constant.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--instance", required=True, help="instance name, without the escape")
    parser.add_argument("--pin", required=True)
    parser.add_argument("--tie", choices=("0", "1"), required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    escaped = "\\" + args.instance + " " if re.search(r"[^A-Za-z0-9_]", args.instance) else args.instance
    pattern = re.compile(r"(\s)" + re.escape(escaped) + r"\s*\(")
    found = list(pattern.finditer(text))
    if len(found) != 1:
        print(f"break_netlist: instance {args.instance} found {len(found)} times in {args.netlist}",
              file=sys.stderr)
        return 1
    start = found[0].end()
    end = text.index(";", start)
    statement = text[start:end]
    pin = re.compile(r"\." + re.escape(args.pin) + r"\s*\(([^()]*)\)")
    if len(pin.findall(statement)) != 1:
        print(f"break_netlist: pin {args.pin} of {args.instance} not found once", file=sys.stderr)
        return 1
    changed = pin.sub(f".{args.pin}(1'b{args.tie})", statement)
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(text[:start] + changed + text[end:])
    print(f"{args.output}: {args.instance}/{args.pin} tied to {args.tie}, was {pin.search(statement).group(1).strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
