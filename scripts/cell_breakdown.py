#!/usr/bin/env python3
# ============================================================================
# cell_breakdown.py
# Cells, flops and area per unit of a netlist
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import textwrap
from collections import Counter, defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_shift"))
from netlist import NetlistError, Nets, read_liberty, read_verilog  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
SYNTH = REPOSITORY / "build" / "synth"

# Level, instance levels that make a unit, netlists
LEVELS = [
    ("ipm_top",  1, [SYNTH / "ipm_top/synth.v", SYNTH / "ipm_tile/synth.v"]),
    ("ipm_tile", 3, [SYNTH / "ipm_tile/synth.v"]),
]

STANDARD_PREFIX = "sky130_fd_sc_hd__"
CLOCK_PINS = ("CLK", "CLK_N")

BEGIN_MARK = ".. begin cell breakdown"
END_MARK = ".. end cell breakdown"


def default_liberty():
    root = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
    return [
        str(root / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"),
        str(root / "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"),
    ]


# ---------------------------------------------------------------- cell areas
CELL_GROUP = re.compile(r'^\s*cell\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
AREA = re.compile(r"^\s*area\s*:\s*([0-9.eE+-]+)\s*;")


def read_areas(paths):
    areas = {}
    for path in paths:
        cell = None
        try:
            with open(path) as handle:
                for line in handle:
                    group = CELL_GROUP.match(line)
                    if group:
                        cell = group.group(1)
                        continue
                    area = AREA.match(line)
                    if area and cell is not None and cell not in areas:
                        areas[cell] = float(area.group(1))
        except OSError as error:
            raise NetlistError(f"cannot read Liberty {path}: {error}")
    return areas


# ---------------------------------------------------------------- units
# Instances are named u_* and generate scopes g_*. Any other component of a
# flattened name is a register or a field inside the unit. A generate scope
# that ends the path holds registers of the unit around it.
SCOPE = re.compile(r"^[ug]_\w*(\[\d+\])?$")


def unit_of(name, depth):
    scopes = []
    for component in name.lstrip("\\").split(".")[:-1]:
        if not SCOPE.match(component) or len(scopes) == depth:
            break
        scopes.append(component)
    while scopes and scopes[-1].startswith("g_"):
        scopes.pop()
    return ".".join(scopes) if scopes else ""


# ---------------------------------------------------------------- breakdown
# Synthesis flattens the design and names only its registers, so a
# combinational cell is given to the unit of the register nearest to it in
# logic levels, looking both ways. A tie in distance goes to the register it
# feeds, and a tie in votes to the deeper unit. Cells with a tie in votes on
# either side, or whose two sides lie in different units, are counted as
# boundary cells.
def breakdown(module, modules, cells, areas, depth):
    level = module.name
    nets = Nets(module)
    drivers = {}
    loads = defaultdict(list)
    kinds = {}
    unknown = set()
    for index, instance in enumerate(module.instances):
        if instance.cell in cells:
            directions = cells[instance.cell].directions
            standard = instance.cell.startswith(STANDARD_PREFIX)
            if not standard:
                kinds[index] = "macro"
            elif cells[instance.cell].sequential:
                kinds[index] = "register"
            else:
                kinds[index] = "logic"
            if standard and instance.cell not in areas:
                raise NetlistError(f"{instance.cell} has no area in the Liberty files")
        elif instance.cell in modules:
            directions = modules[instance.cell].directions
            kinds[index] = "block"
        else:
            unknown.add(instance.cell)
            continue
        for pin, bits in instance.pins.items():
            direction = directions.get(pin)
            if direction is None:
                raise NetlistError(f"{instance.name}: {instance.cell} has no pin {pin}")
            for bit in bits:
                if bit[0] == "const":
                    continue
                net = nets.find(bit)
                if direction == "output":
                    if net in drivers:
                        raise NetlistError(f"{level}: two drivers on {net}")
                    drivers[net] = index
                else:
                    loads[net].append(index)
    if unknown:
        raise NetlistError(f"{level}: cells in no Liberty file or netlist: {', '.join(sorted(unknown)[:8])}")

    # Nets that carry a gated clock, from a clock gate through buffers and
    # inverters
    gated_nets = {}
    queue = deque((net, driver) for net, driver in drivers.items()
                  if kinds[driver] != "block" and cells[module.instances[driver].cell].clock_gate)
    while queue:
        net, gate = queue.popleft()
        if net in gated_nets:
            continue
        gated_nets[net] = gate
        for load in loads.get(net, ()):
            cell = cells.get(module.instances[load].cell)
            if kinds.get(load) == "logic" and cell.pass_polarity() is not None:
                for pin in cell.outputs():
                    for bit in module.instances[load].pins.get(pin, ()):
                        if bit[0] != "const":
                            queue.append((nets.find(bit), gate))

    def clock_net(index):
        for pin in CLOCK_PINS:
            for bit in module.instances[index].pins.get(pin, ()):
                if bit[0] != "const":
                    return nets.find(bit)
        return None

    fanout = defaultdict(set)
    fanin = defaultdict(set)
    for net, driver in drivers.items():
        for load in loads.get(net, ()):
            fanout[driver].add(load)
            fanin[load].add(driver)

    # Registers and SRAM macros anchor their units; a hard block does not.
    anchors = {index: unit_of(module.instances[index].name, depth)
               for index, kind in kinds.items() if kind in ("register", "macro")}

    # A clock gate counts with most of the registers that it clocks.
    gated_units = defaultdict(Counter)
    gated_flops = set()
    for index, kind in kinds.items():
        gate = gated_nets.get(clock_net(index)) if kind == "register" else None
        if gate is not None and not cells[module.instances[index].cell].clock_gate:
            gated_flops.add(index)
            gated_units[gate][anchors[index]] += 1
    gate_units = {}
    for gate, units in gated_units.items():
        gate_units[gate] = sorted(units, key=lambda unit: (-units[unit], unit))[0]
        if gate in anchors:
            anchors[gate] = gate_units[gate]

    tied = set()

    def nearest(forward, backward):
        distance = {}
        order = []
        queue = deque()
        for index in anchors:
            for neighbour in forward[index]:
                if kinds[neighbour] == "logic" and neighbour not in distance:
                    distance[neighbour] = 1
                    queue.append(neighbour)
        while queue:
            index = queue.popleft()
            order.append(index)
            for neighbour in forward[index]:
                if kinds[neighbour] == "logic" and neighbour not in distance:
                    distance[neighbour] = distance[index] + 1
                    queue.append(neighbour)
        label = {}
        for index in order:
            votes = Counter()
            for neighbour in backward[index]:
                if distance[index] == 1 and neighbour in anchors:
                    votes[anchors[neighbour]] += 1
                elif distance.get(neighbour) == distance[index] - 1:
                    votes[label[neighbour]] += 1
            ranked = sorted(votes, key=lambda unit: (-votes[unit], -unit.count(".") - bool(unit), unit))
            label[index] = ranked[0]
            if len(ranked) > 1 and votes[ranked[1]] == votes[ranked[0]]:
                tied.add(index)
        return distance, label

    launch_distance, launch_unit = nearest(fanout, fanin)
    capture_distance, capture_unit = nearest(fanin, fanout)

    rows = defaultdict(lambda: {"cells": 0, "flops": 0, "gates": 0, "gated": 0, "area": 0.0, "boundary": 0})
    macros = Counter()
    for index, kind in kinds.items():
        instance = module.instances[index]
        if kind in ("macro", "block"):
            macros[instance.cell] += 1
            continue
        if kind == "register":
            unit = anchors[index]
        elif index in gate_units:
            unit = gate_units[index]
        else:
            before = launch_distance.get(index)
            after = capture_distance.get(index)
            if before is None and after is None:
                unit = "unassigned"
            elif before is None or (after is not None and after <= before):
                unit = capture_unit[index]
            else:
                unit = launch_unit[index]
        row = rows[unit]
        row["cells"] += 1
        row["area"] += areas[instance.cell]
        if index in tied or (index in launch_unit and index in capture_unit
                             and launch_unit[index] != capture_unit[index]):
            row["boundary"] += 1
        if cells[instance.cell].clock_gate:
            row["gates"] += 1
        elif kind == "register":
            row["flops"] += 1
            if index in gated_flops:
                row["gated"] += 1
    if not rows:
        raise NetlistError(f"{level} holds no standard cell")
    return rows, macros


# ---------------------------------------------------------------- source of a netlist
# The netlist's inputs.sum holds the digest of every RTL file that synthesis
# read. Each must equal the file at HEAD, so that the commit is known.
def source_commit(netlist):
    sums = Path(netlist).parent / "inputs.sum"
    try:
        lines = sums.read_text().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read {sums}: {error}")
    files = []
    for line in lines:
        words = line.split()
        if len(words) != 2 or not words[1].startswith("rtl/"):
            continue
        digest, path = words
        shown = subprocess.run(["git", "show", f"HEAD:{path}"], cwd=REPOSITORY, capture_output=True)
        if shown.returncode != 0:
            raise NetlistError(f"{path}, read by synthesis of {netlist}, is not in HEAD")
        if hashlib.sha256(shown.stdout).hexdigest() != digest:
            raise NetlistError(f"{netlist} was synthesized from a {path} that differs from HEAD")
        files.append(path)
    if not files:
        raise NetlistError(f"{sums} names no RTL file")
    log = subprocess.run(["git", "log", "-1", "--format=%h", "HEAD", "--", *files],
                         cwd=REPOSITORY, capture_output=True, text=True)
    if log.returncode != 0 or not log.stdout.strip():
        raise NetlistError(f"no commit found for {netlist}")
    return log.stdout.strip()


# ---------------------------------------------------------------- tables
def table(level, rows, macros, commit):
    header = ["Unit", "Cells", "Flops", "Clock gates", "Gated flops", "Area (um2)", "Share", "Boundary"]
    area = sum(row["area"] for row in rows.values())
    body = []
    for unit in sorted(rows, key=lambda unit: (-rows[unit]["area"], unit)):
        row = rows[unit]
        if unit == "":
            name = f"``{level}`` itself"
        elif unit == "unassigned":
            name = unit
        else:
            name = f"``{unit}``"
        body.append([name, f"{row['cells']:,}", f"{row['flops']:,}", f"{row['gates']:,}", f"{row['gated']:,}",
                     f"{row['area']:,.0f}", f"{100 * row['area'] / area:.1f}%", f"{row['boundary']:,}"])
    totals = [sum(row[key] for row in rows.values()) for key in ("cells", "flops", "gates", "gated", "boundary")]
    body.append(["total", f"{totals[0]:,}", f"{totals[1]:,}", f"{totals[2]:,}", f"{totals[3]:,}", f"{area:,.0f}",
                 "100%", f"{totals[4]:,}"])

    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(words):
        return "  ".join(word.ljust(width) for word, width in zip(words, widths)).rstrip()

    text = textwrap.wrap(f"The standard cells of ``{level}``, synthesized from the RTL of commit "
                         f"{commit}, are listed below by unit.", 76)
    text += ["", rule, line(header), rule]
    text += [line(words) for words in body]
    text += [rule]
    if macros:
        held = ", ".join(f"{count} x ``{cell}``" for cell, count in sorted(macros.items()))
        text += [""] + textwrap.wrap(f"Outside the standard cells the netlist holds {held}.", 76)
    return "\n".join(text) + "\n"


def update(document, text):
    path = Path(document)
    try:
        content = path.read_text()
    except OSError as error:
        raise NetlistError(f"cannot read {document}: {error}")
    start = content.find(BEGIN_MARK)
    end = content.find(END_MARK)
    if start < 0 or end < start:
        raise NetlistError(f"{document} has no '{BEGIN_MARK}' ... '{END_MARK}' block")
    start = content.index("\n", start) + 1
    path.write_text(content[:start] + "\n" + text + "\n" + content[end:])


def main():
    parser = argparse.ArgumentParser(description="Standard cells, flops and area per unit of a synthesized netlist.")
    parser.add_argument("--netlist", action="append",
                        help="netlist, repeatable; the first holds the level, later ones its hard blocks. "
                             "Both levels' synthesized netlists by default")
    parser.add_argument("--depth", type=int, default=1, help="instance levels that make a unit, with --netlist")
    parser.add_argument("--liberty", action="append", help="Liberty files, repeatable; the kit's tt views by default")
    parser.add_argument("--update", help="document whose marked block is rewritten with the tables")
    args = parser.parse_args()

    if args.netlist:
        runs = [(None, args.depth, args.netlist)]
    else:
        runs = LEVELS

    try:
        liberty = args.liberty or default_liberty()
        cells = read_liberty(liberty)
        areas = read_areas(liberty)
        texts = []
        for level, depth, netlists in runs:
            netlists = [str(path) for path in netlists]
            commit = source_commit(netlists[0])
            modules = read_verilog(netlists)
            top = level or next(name for name, module in modules.items() if module.path == netlists[0])
            if top not in modules:
                raise NetlistError(f"{netlists[0]} holds no module {top}")
            rows, macros = breakdown(modules[top], modules, cells, areas, depth)
            texts.append(table(top, rows, macros, commit))
        text = "\n".join(texts)
        if args.update:
            update(args.update, text)
    except NetlistError as error:
        print(f"cell_breakdown: {error}", file=sys.stderr)
        return 1
    print(text, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
