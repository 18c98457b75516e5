#!/usr/bin/env python3
# ============================================================================
# hold_buffer_area.py
# Hold-buffer area against standard-cell area on a DEF
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

LIMIT = 0.08

# The router's hold repair names each buffer it inserts holdN and marks it
# SOURCE TIMING in the DEF. Later repairs may resize such a buffer but keep
# its name. Hold repair also sizes port buffers into delay cells, so every
# delay cell counts as a hold cell, whatever its name.
HOLD_NAME = re.compile(r"^(.*/)?hold\d+$")
DELAY_MASTER = re.compile(r"__(dlygate|dlymetal|clkdlybuf)\w*_\d+$")

# Fill, decap and tap cells are physical only and are left out of the cell
# area, which makes the ratio the larger of the two readings.
PHYSICAL_CLASSES = {"SPACER", "WELLTAP"}
PHYSICAL_NAME = re.compile(r"__(decap|fill|tap)")


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- LEF
def read_lef(paths):
    masters = {}
    for path in paths:
        try:
            lines = Path(path).read_text().splitlines()
        except OSError as error:
            raise Unreadable(f"cannot read LEF {path}: {error}")
        macro = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "width": None, "height": None, "signals": 0}
                masters[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS":
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["width"], macro["height"] = float(words[1]), float(words[3])
            elif words[0] == "USE" and len(words) > 1 and words[1] in ("SIGNAL", "CLOCK"):
                macro["signals"] += 1
    for name, macro in masters.items():
        if macro["width"] is None:
            raise Unreadable(f"LEF macro {name} has no SIZE")
    if not masters:
        raise Unreadable("no macro in the LEF files")
    return masters


# ---------------------------------------------------------------- DEF
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)(.*)$")


def read_def(path):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.MULTILINE)
    if not units:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS line")
    section = re.search(r"^\s*COMPONENTS\s+(\d+)\s*;(.*?)^\s*END\s+COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not section:
        raise Unreadable(f"{path} has no COMPONENTS section")
    declared = int(section.group(1))
    components = []
    for statement in section.group(2).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        match = COMPONENT.match(statement)
        if not match:
            raise Unreadable(f"{path}: cannot read component {statement[:80]!r}")
        name, master, rest = match.groups()
        components.append((name.replace("\\", ""), master, "+ SOURCE TIMING" in rest))
    if len(components) != declared:
        raise Unreadable(f"{path}: COMPONENTS declares {declared} and holds {len(components)}")
    nets = re.search(r"^\s*NETS\s+\d+\s*;(.*?)^\s*END\s+NETS", text, re.MULTILINE | re.DOTALL)
    routed = bool(nets and re.search(r"\+\s*ROUTED\s+\S+", nets.group(1)))
    return components, routed


def main():
    parser = argparse.ArgumentParser(description="Area of hold buffers against the standard-cell area of a layout.")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF, repeatable")
    parser.add_argument("--placed", action="store_true",
                        help="accept a DEF without routing, for a layout before hold repair")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        masters = read_lef(args.lef)
        components, routed = read_def(args.def_file)
        if not routed and not args.placed:
            raise Unreadable(f"{args.def_file} holds no routed net")
        missing = sorted({master for _, master, _ in components if master not in masters})
        if missing:
            raise Unreadable(f"masters in no LEF file: {', '.join(missing[:8])}")

        cell_area = 0.0
        cells = 0
        hold_area = 0.0
        holds = 0
        holds_marked = 0
        delay_area = 0.0
        delays = 0
        odd = []
        for name, master_name, timing in components:
            master = masters[master_name]
            kind = master["class"].split()
            if not kind or kind[0] != "CORE":
                continue
            if (len(kind) > 1 and kind[1] in PHYSICAL_CLASSES) or PHYSICAL_NAME.search(master_name):
                continue
            area = master["width"] * master["height"]
            cell_area += area
            cells += 1
            if HOLD_NAME.match(name):
                if master["signals"] != 2:
                    odd.append(f"{name} ({master_name})")
                holds += 1
                holds_marked += timing
                hold_area += area
            elif DELAY_MASTER.search(master_name):
                delays += 1
                delay_area += area
        if odd:
            raise Unreadable(f"instances named as hold buffers that are not buffers: {', '.join(odd[:8])}")
        if cells == 0:
            raise Unreadable(f"{args.def_file} holds no standard cell")
    except Unreadable as error:
        print(f"hold_buffer_area: {error}", file=sys.stderr)
        return 1

    ratio = (hold_area + delay_area) / cell_area
    verdict = "PASS" if ratio <= LIMIT else "FAIL"
    lines = [
        f"layout              {args.def_file}{'' if routed else ' (placed, not routed)'}",
        f"standard cells      {cells:>10d}  {cell_area:>14.2f} um2",
        f"hold buffers        {holds:>10d}  {hold_area:>14.2f} um2",
        f"marked by repair    {holds_marked:>10d}",
        f"other delay cells   {delays:>10d}  {delay_area:>14.2f} um2",
        f"hold cell share     {100 * ratio:>10.2f} %  limit {100 * LIMIT:.0f} %",
        f"{verdict}",
    ]
    text = "\n".join(lines) + "\n"
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
    Path(args.report).write_text(text)
    print(text, end="")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
