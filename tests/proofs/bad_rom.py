#!/usr/bin/env python3
# ============================================================================
# bad_rom.py
# Program table whose CHECKs compare a constant word
# ============================================================================

import argparse
import re
import sys

INSTR_W = 205
PAYLOAD_W = 201
OP_CHECK = 5
X_LOW = 172     # ctl_t.x sits at payload bits 176:172


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--constant", type=int, default=3)
    args = parser.parse_args()

    line_pattern = re.compile(r"(9'd\d+\s*:\s*instr = 205'h)([0-9a-f]+)(;)")
    changed = 0
    lines = []
    with open(args.source) as handle:
        for line in handle:
            match = line_pattern.search(line)
            if match:
                word = int(match.group(2), 16)
                if word >> PAYLOAD_W == OP_CHECK:
                    word &= ~(0x1F << X_LOW)
                    word |= (args.constant & 0xF) << X_LOW
                    digits = len(match.group(2))
                    line = line[:match.start(2)] + f"{word:0{digits}x}" + line[match.end(2):]
                    changed += 1
            lines.append(line)

    if changed == 0:
        sys.exit(f"bad_rom.py: no CHECK found in {args.source}")

    with open(args.output, "w") as handle:
        handle.writelines(lines)
    print(f"bad_rom.py: {changed} CHECKs now compare constant {args.constant}")


if __name__ == "__main__":
    main()
