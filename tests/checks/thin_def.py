#!/usr/bin/env python3
# ============================================================================
# thin_def.py
# DEF copy that keeps hold cells and few others
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

HOLD = re.compile(r"^-\s+(hold\d+\s|\S+\s+\S+__(dlygate|dlymetal|clkdlybuf))")


def main():
    parser = argparse.ArgumentParser(description="Copy a DEF with every hold cell and only some other cells.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--keep", type=int, required=True, help="other components to keep, taken evenly")
    parser.add_argument("--truncate", action="store_true", help="cut the copy inside its COMPONENTS section")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    text = Path(args.def_file).read_text()
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;\n(.*?)^END COMPONENTS\n", text, re.MULTILINE | re.DOTALL)
    if not section:
        print(f"thin_def: {args.def_file} has no COMPONENTS section", file=sys.stderr)
        return 1
    statements = [line for line in section.group(2).splitlines(keepends=True) if line.strip()]
    if any(not line.lstrip().startswith("-") or not line.rstrip().endswith(";") for line in statements):
        print(f"thin_def: {args.def_file} has components over several lines", file=sys.stderr)
        return 1
    holds = [line for line in statements if HOLD.match(line.strip())]
    others = [line for line in statements if not HOLD.match(line.strip())]
    others = others[::max(1, len(others) // args.keep)][:args.keep]
    if not holds:
        print(f"thin_def: {args.def_file} holds no hold cell", file=sys.stderr)
        return 1
    kept = holds + others
    body = f"COMPONENTS {len(kept)} ;\n" + "".join(kept) + "END COMPONENTS\n"
    result = text[:section.start()] + body + text[section.end():]
    if args.truncate:
        result = text[:section.start()] + f"COMPONENTS {len(kept)} ;\n" + "".join(kept[:len(kept) // 2])
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(result)
    print(f"{args.output}: {len(holds)} hold cells and {len(others)} other components")
    return 0


if __name__ == "__main__":
    sys.exit(main())
