#!/usr/bin/env python3
# ============================================================================
# check_floorplan.py
# Floorplan rules of ipm_top and ipm_tile on a DEF
# ============================================================================

import argparse
import re
import sys
from dataclasses import dataclass, field

# ---------------------------------------------------------------- rules
UTILIZATION = {"top": 46.0, "tile": 52.0}
UTILIZATION_TOLERANCE = 1.0
CENTRE_CHANNEL = 150.0
CLOCK_PIN = "clk"
CLOCK_OFFSET_MAX = 200.0
TILE_CHANNEL_MAX = 40.0
SRAM_GAPS = (100.0, 150.0, 100.0)
SRAM_GAP_SLACK = 2.0
SIDE_CHANNEL_MIN = 60.0
SIGNAL_LAYER_MAX = "met4"
SUPPLY_LAYER_MAX = {"top": "met5", "tile": "met4"}
CHAINS = {"top": 14, "tile": 3}
TILE_CHAINS = 3
CHAIN_FLOPS_MAX = 2000
LOWER_ROW = ("dyn0", "ctg0", "ctg1", "dyn1")
UPPER_ROW = ("itr0", "itr1")
LAYERS = ("li1", "met1", "met2", "met3", "met4", "met5")
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__s[e]?dfx?[a-z]*_\d+$")
PASS_THROUGH = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate\w*|dlymetal\w*|dlxtn)_\d+$")
UNCOUNTED = re.compile(r"sky130_fd_sc_hd__(fill|decap)_")
PASS_THROUGH_DEPTH = 12


class Unreadable(Exception):
    pass


# ---------------------------------------------------------------- LEF
@dataclass
class Master:
    name: str
    width: float = 0.0
    height: float = 0.0
    cls: str = ""
    pins: dict = field(default_factory=dict)


def read_lef(path, masters):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read LEF {path}: {error}")
    macro = None
    pin = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO" and len(words) >= 2:
            macro = Master(words[1])
            masters[macro.name] = macro
        elif macro is None:
            continue
        elif words[0] == "END" and len(words) >= 2 and words[1] == macro.name:
            if macro.width <= 0 or macro.height <= 0:
                raise Unreadable(f"{path}:{number}: {macro.name} has no SIZE")
            macro = None
        elif words[0] == "CLASS" and pin is None:
            macro.cls = " ".join(w for w in words[1:] if w != ";")
        elif words[0] == "SIZE":
            try:
                macro.width, macro.height = float(words[1]), float(words[3])
            except (IndexError, ValueError):
                raise Unreadable(f"{path}:{number}: unreadable SIZE")
        elif words[0] == "PIN" and len(words) >= 2:
            pin = words[1]
            macro.pins[pin] = "INPUT"
        elif pin is not None and words[0] == "DIRECTION":
            macro.pins[pin] = words[1]
        elif pin is not None and words[0] == "END" and len(words) >= 2 and words[1] == pin:
            pin = None


# ---------------------------------------------------------------- DEF
@dataclass
class Component:
    name: str
    master: str
    status: str = "UNPLACED"
    x: int = 0
    y: int = 0
    orient: str = "N"


@dataclass
class Pin:
    name: str
    net: str
    direction: str = ""
    use: str = "SIGNAL"
    special: bool = False
    shapes: list = field(default_factory=list)


@dataclass
class Design:
    dbu: int = 0
    die: tuple = ()
    rows: list = field(default_factory=list)
    components: dict = field(default_factory=dict)
    pins: dict = field(default_factory=dict)
    nets: dict = field(default_factory=dict)
    wire_layers: dict = field(default_factory=dict)
    supply_layers: set = field(default_factory=set)


def statements(text, section):
    """The ';'-terminated statements of one DEF section, as word lists."""
    match = re.search(rf"^\s*{section}\b[^;]*;(.*?)^\s*END {section}\b", text, re.S | re.M)
    if not match:
        return None
    body = match.group(1)
    return [chunk.split() for chunk in body.split(";") if chunk.strip()]


def point(words, at):
    if words[at] != "(" or words[at + 3] != ")":
        raise ValueError("point expected")
    return int(words[at + 1]), int(words[at + 2])


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path}: {error}")
    design = Design()

    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    if not units or not die:
        raise Unreadable(f"{path}: no UNITS or rectangular DIEAREA")
    design.dbu = int(units.group(1))
    design.die = tuple(int(v) for v in die.groups())

    for match in re.finditer(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)"
                             r"\s+STEP\s+(\d+)\s+(\d+)\s*;", text, re.M):
        x, y, count_x, count_y, step_x, step_y = (int(v) for v in match.groups())
        design.rows.append((x, y, count_x, count_y, step_x, step_y))
    if not design.rows:
        raise Unreadable(f"{path}: no ROW statements")

    for section in ("COMPONENTS", "PINS", "NETS"):
        if statements(text, section) is None:
            raise Unreadable(f"{path}: no {section} section")

    for words in statements(text, "COMPONENTS"):
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: unreadable component {' '.join(words[:6])}")
        component = Component(words[1], words[2])
        for at, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                try:
                    component.x, component.y = point(words, at + 1)
                    component.orient = words[at + 5]
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}: unreadable placement of {component.name}")
                component.status = word
        design.components[component.name] = component

    for words in statements(text, "PINS"):
        if words[0] != "-" or "NET" not in words:
            raise Unreadable(f"{path}: unreadable pin {' '.join(words[:6])}")
        pin = Pin(words[1], words[words.index("NET") + 1])
        pin.special = "SPECIAL" in words
        if "DIRECTION" in words:
            pin.direction = words[words.index("DIRECTION") + 1]
        if "USE" in words:
            pin.use = words[words.index("USE") + 1]
        pending = []
        at = 0
        try:
            while at < len(words):
                if words[at] == "LAYER":
                    layer = words[at + 1]
                    mask = 2 if words[at + 2] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 0
                    low = point(words, at + 2 + mask)
                    high = point(words, at + 6 + mask)
                    pending.append((layer, low, high))
                    at += 10 + mask
                elif words[at] in ("PLACED", "FIXED", "COVER"):
                    x, y = point(words, at + 1)
                    if words[at + 5] != "N":
                        raise Unreadable(f"{path}: pin {pin.name} has orientation {words[at + 5]}, only N is read")
                    for layer, (x0, y0), (x1, y1) in pending:
                        pin.shapes.append((layer, x + x0, y + y0, x + x1, y + y1))
                    pending = []
                    at += 6
                else:
                    at += 1
        except (IndexError, ValueError):
            raise Unreadable(f"{path}: unreadable shape of pin {pin.name}")
        if pending:
            raise Unreadable(f"{path}: pin {pin.name} has shapes but no placement")
        design.pins[pin.name] = pin

    for words in statements(text, "NETS"):
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: unreadable net {' '.join(words[:6])}")
        name = words[1]
        members = []
        at = 2
        while at + 3 < len(words) and words[at] == "(":
            members.append((words[at + 1], words[at + 2]))
            at += 4
        design.nets[name] = members
        layers = set()
        for at, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and at + 1 < len(words):
                layers.add(words[at + 1])
        if layers:
            design.wire_layers[name] = layers

    special = statements(text, "SPECIALNETS") or []
    for words in special:
        for at, word in enumerate(words):
            if word in ("ROUTED", "FIXED", "COVER", "SHIELD", "NEW") and at + 1 < len(words):
                layer = words[at + 1]
                if word == "SHIELD":
                    layer = words[at + 2]
                if layer in LAYERS:
                    design.supply_layers.add(layer)
    return design


# ---------------------------------------------------------------- settings
def read_settings(path):
    """Settings from 'set NAME VALUE' or 'set NAME {...}' (Tcl) and 'export NAME = VALUE' (make) lines."""
    settings = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read settings {path}: {error}")
    open_list = None
    for line in lines:
        if open_list is not None:
            if line.strip() == "}":
                settings[open_list[0]] = " ".join(open_list[1])
                open_list = None
            else:
                open_list[1].append(line.strip())
            continue
        braced = re.match(r"^\s*set\s+(\w+)\s+\{\s*$", line)
        tcl = re.match(r"^\s*set\s+(\w+)\s+(\S+)\s*$", line)
        make = re.match(r"^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(\S+)\s*$", line)
        if braced:
            open_list = (braced.group(1), [])
        elif tcl:
            settings[tcl.group(1)] = tcl.group(2)
        elif make:
            settings[make.group(1)] = make.group(2)
    if open_list is not None:
        raise Unreadable(f"{path}: the list of {open_list[0]} is not closed")
    return settings


def setting(settings, names, path):
    for name in names:
        if name in settings:
            return settings[name]
    raise Unreadable(f"{path} sets none of {', '.join(names)}")


# ---------------------------------------------------------------- pin order
def read_pin_order(path):
    order = []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read pin order {path}: {error}")
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line.startswith("#"):
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if bus:
            name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            order += [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        elif re.fullmatch(r"\w+", line):
            order.append(line)
        else:
            raise Unreadable(f"{path}:{number}: unreadable line '{line}'")
    return order


# ---------------------------------------------------------------- report
class Report:
    def __init__(self):
        self.failed = 0

    def item(self, name, figure, passed):
        verdict = "PASS" if passed else "FAIL"
        if not passed:
            self.failed += 1
        print(f"{name:<24} {verdict:<5} {figure}")

    def note(self, name, text):
        print(f"{name:<24} {'N/A':<5} {text}")


# ---------------------------------------------------------------- geometry
def box_of(component, masters, dbu):
    master = masters[component.master]
    width, height = round(master.width * dbu), round(master.height * dbu)
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x, component.y, component.x + width, component.y + height


def row_pitch(design):
    heights = sorted({r[1] for r in design.rows})
    steps = [b - a for a, b in zip(heights, heights[1:])]
    if not steps:
        raise Unreadable("cannot tell the row height from the ROW statements")
    return min(steps), min(r[4] for r in design.rows)


def core_box(design):
    row_height, _ = row_pitch(design)
    x0 = min(r[0] for r in design.rows)
    y0 = min(r[1] for r in design.rows)
    x1 = max(r[0] + r[2] * r[4] for r in design.rows)
    y1 = max(r[1] for r in design.rows) + row_height
    return x0, y0, x1, y1


# ---------------------------------------------------------------- checks
def check_utilization(report, design, masters, level, settings):
    """Starting utilization: every instance but fill, with scan twins at their plain size."""
    twins = settings.get("scan_twins", "").split()
    plain_of = dict(zip(twins[1::2], twins[0::2]))
    x0, y0, x1, y1 = core_box(design)
    core_area = (x1 - x0) * (y1 - y0) / design.dbu ** 2
    used = 0.0
    swapped = 0
    for component in design.components.values():
        master = masters[component.master]
        if UNCOUNTED.match(master.name) or master.cls.startswith("CORE SPACER"):
            continue
        if master.name in plain_of:
            if plain_of[master.name] not in masters:
                raise Unreadable(f"no LEF for {plain_of[master.name]}, the plain twin of {master.name}")
            master = masters[plain_of[master.name]]
            swapped += 1
        used += master.width * master.height
    percent = 100.0 * used / core_area
    target = UTILIZATION[level]
    note = f", {swapped} scan flops counted at their plain size" if swapped else ""
    figure = f"{percent:.2f}% of {core_area:,.0f} um2 core (target {target:.0f}% +-{UTILIZATION_TOLERANCE:.0f}{note})"
    placed = sum(1 for c in design.components.values() if c.status == "PLACED"
                 and not masters[c.master].cls.startswith(("BLOCK", "CORE WELLTAP")))
    if placed:
        report.note("utilization", f"{figure}; {placed} cells placed, and placement resizes and buffers "
                    "cells, so the starting figure is judged on the floorplan DEF only")
        return
    report.item("utilization", figure, abs(percent - target) <= UTILIZATION_TOLERANCE)


def signal_pins(design):
    return {name: pin for name, pin in design.pins.items()
            if not pin.special and pin.use not in ("POWER", "GROUND")}


def check_pin_sides(report, design):
    top = design.die[3]
    off_edge = []
    for name, pin in signal_pins(design).items():
        if not pin.shapes or not any(shape[4] == top for shape in pin.shapes):
            off_edge.append(name)
    count = len(signal_pins(design))
    report.item("pin sides", f"{count - len(off_edge)} of {count} signal pins on the north edge"
                + (f", first elsewhere: {off_edge[0]}" if off_edge else ""), not off_edge and count > 0)


def pin_x(pin):
    return min(shape[1] + shape[3] for shape in pin.shapes) / 2.0


def check_pin_order(report, design, order):
    pins = signal_pins(design)
    placed = [name for name, pin in sorted(pins.items(), key=lambda item: pin_x(item[1])) if pin.shapes]
    missing = [name for name in order if name not in pins]
    extra = [name for name in pins if name not in order]
    first_wrong = next((k for k, (a, b) in enumerate(zip(placed, order)) if a != b), None)
    detail = f"{len(order)} listed, {len(placed)} placed"
    if missing:
        detail += f", missing {missing[0]}"
    if extra:
        detail += f", unlisted {extra[0]}"
    if first_wrong is not None:
        detail += f", position {first_wrong} holds {placed[first_wrong]} for {order[first_wrong]}"
    report.item("pin order", detail, not missing and not extra and first_wrong is None
                and len(placed) == len(order))


def check_clock_pin(report, design):
    pin = design.pins.get(CLOCK_PIN)
    if pin is None or not pin.shapes:
        report.item("clock pin", f"no placed pin {CLOCK_PIN}", False)
        return
    centre = (design.die[0] + design.die[2]) / 2.0
    offset = abs(pin_x(pin) - centre) / design.dbu
    report.item("clock pin", f"{CLOCK_PIN} {offset:.1f} um from the centre line (max {CLOCK_OFFSET_MAX:.0f})",
                offset <= CLOCK_OFFSET_MAX)


def block_components(design, masters):
    return {name: c for name, c in design.components.items() if masters[c.master].cls.startswith("BLOCK")}


def sram_key(name):
    match = re.search(r"u_ram_([a-z]+\d)", name)
    return match.group(1) if match else None


def check_macros(report, design, masters, level):
    blocks = block_components(design, masters)
    if level == "tile":
        if blocks:
            report.item("macro sites", f"{len(blocks)} macros in the tile, none planned", False)
        else:
            report.note("macro sites", "the tile holds no macros")
        return None
    dbu = design.dbu
    core = core_box(design)
    row_height, site_width = row_pitch(design)
    unplaced = [n for n, c in blocks.items() if c.status not in ("FIXED", "PLACED", "COVER")]
    off_grid = [n for n, c in blocks.items()
                if (c.x - core[0]) % site_width or (c.y - core[1]) % row_height]
    report.item("macro sites", f"{len(blocks)} macros, {len(unplaced)} unplaced, {len(off_grid)} off the site grid"
                + (f" (first {(unplaced + off_grid)[0]})" if unplaced or off_grid else ""),
                bool(blocks) and not unplaced and not off_grid)

    tiles = sorted((c for c in blocks.values() if c.master == "ipm_tile"), key=lambda c: c.name)
    srams = {sram_key(c.name): c for c in blocks.values() if c.master != "ipm_tile"}
    problems = []
    if [t.name for t in tiles] != [f"u_tile{k}" for k in range(4)]:
        problems.append("tiles are not u_tile0..u_tile3")
    for tile in tiles:
        if tile.orient != "N":
            problems.append(f"{tile.name} is {tile.orient}, not N")
        if tile.y != core[1]:
            problems.append(f"{tile.name} is not on the south row")
    if sorted(t.x for t in tiles) != [t.x for t in tiles]:
        problems.append("tiles do not run west to east")
    if set(srams) != set(LOWER_ROW + UPPER_ROW):
        problems.append(f"SRAMs found: {sorted(k for k in srams if k)}")
    else:
        for key in LOWER_ROW:
            if srams[key].orient != "FS":
                problems.append(f"{key} is {srams[key].orient}, not FS (MX)")
        for key in UPPER_ROW:
            if srams[key].orient != "N":
                problems.append(f"{key} is {srams[key].orient}, not N (R0)")
        lower = [srams[k] for k in LOWER_ROW]
        upper = [srams[k] for k in UPPER_ROW]
        if len({c.y for c in lower}) != 1 or len({c.y for c in upper}) != 1:
            problems.append("an SRAM row is not level")
        if [c.x for c in lower] != sorted(c.x for c in lower) or upper[0].x > upper[1].x:
            problems.append("SRAM rows are not in order west to east")
        tile_top = max(box_of(t, masters, dbu)[3] for t in tiles) if tiles else core[1]
        lower_top = box_of(lower[0], masters, dbu)[3]
        if lower[0].y <= tile_top or upper[0].y <= lower_top:
            problems.append("rows are not stacked tiles, lower SRAMs, upper SRAMs")
        boxes = [box_of(c, masters, dbu) for c in lower]
        for k, target in enumerate(SRAM_GAPS):
            gap = (boxes[k + 1][0] - boxes[k][2]) / dbu
            if not target <= gap <= target + SRAM_GAP_SLACK:
                problems.append(f"gap {LOWER_ROW[k]}-{LOWER_ROW[k + 1]} is {gap:.2f} um, planned {target:.0f}")
    report.item("macro orientation", "; ".join(problems) if problems else
                "tiles N on the south row, lower SRAMs FS, upper SRAMs N, rows in order", not problems)

    # side-edge control pins face a channel
    narrow = []
    for name, component in blocks.items():
        if component.master == "ipm_tile":
            continue
        x0, y0, x1, y1 = box_of(component, masters, dbu)
        west, east = x0 - core[0], core[2] - x1
        for other_name, other in blocks.items():
            if other_name == name:
                continue
            ox0, oy0, ox1, oy1 = box_of(other, masters, dbu)
            if oy1 <= y0 or oy0 >= y1:
                continue
            if ox1 <= x0:
                west = min(west, x0 - ox1)
            if ox0 >= x1:
                east = min(east, ox0 - x1)
        side = min(west, east) / dbu
        if side < SIDE_CHANNEL_MIN:
            narrow.append(f"{name} {side:.1f} um")
    report.item("side channels", f"SRAM side edges at least {SIDE_CHANNEL_MIN:.0f} um from a neighbour"
                + (f"; narrower: {', '.join(narrow)}" if narrow else ""), not narrow)
    return tiles


def check_centre_channel(report, design, masters, tiles):
    dbu = design.dbu
    centre = (design.die[0] + design.die[2]) / 2.0
    low, high = centre - CENTRE_CHANNEL * dbu / 2.0, centre + CENTRE_CHANNEL * dbu / 2.0
    floor = max((box_of(t, masters, dbu)[3] for t in tiles), default=design.die[1])
    inside = []
    for name, component in block_components(design, masters).items():
        x0, y0, x1, y1 = box_of(component, masters, dbu)
        if y1 > floor and x1 > low and x0 < high:
            inside.append(name)
    report.item("keep-out", f"centre channel {CENTRE_CHANNEL:.0f} um wide above y = {floor / dbu:.1f} um"
                + (f" holds {', '.join(inside)}" if inside else " holds no macro"), not inside)


def check_tile_channels(report, design, masters, tiles):
    dbu = design.dbu
    boxes = sorted(box_of(t, masters, dbu) for t in tiles)
    gaps = [(b[0] - a[2]) / dbu for a, b in zip(boxes, boxes[1:])]
    report.item("tile channels", ", ".join(f"{g:.2f}" for g in gaps) + f" um (max {TILE_CHANNEL_MAX:.0f})",
                len(gaps) == 3 and all(0 < g <= TILE_CHANNEL_MAX for g in gaps))


def check_layers(report, design, settings, settings_path, level):
    highest = LAYERS.index(SIGNAL_LAYER_MAX)
    configured = setting(settings, ("max_signal_layer", "MAX_ROUTING_LAYER"), settings_path)
    pin_layers = {shape[0] for pin in signal_pins(design).values() for shape in pin.shapes}
    wire_layers = set().union(*design.wire_layers.values()) if design.wire_layers else set()
    high_pins = sorted(l for l in pin_layers if l not in LAYERS or LAYERS.index(l) > highest)
    high_wires = sorted(l for l in wire_layers if l not in LAYERS or LAYERS.index(l) > highest)
    supply_max = LAYERS.index(SUPPLY_LAYER_MAX[level])
    high_supply = sorted(l for l in design.supply_layers if LAYERS.index(l) > supply_max)
    good_setting = configured in LAYERS and LAYERS.index(configured) <= highest
    report.item("routing layers",
                f"setting {configured}, pins on {','.join(sorted(pin_layers)) or '-'}, "
                f"signal wires on {','.join(sorted(wire_layers)) or 'none yet'}, "
                f"supply on {','.join(sorted(design.supply_layers)) or 'none'}",
                good_setting and not high_pins and not high_wires and not high_supply)


def trace_chains(design, masters, level):
    """Each scan_in port followed through scan flops, buffers and tiles to a port."""
    loads = {}
    for net, members in design.nets.items():
        for inst, pin in members:
            if inst == "PIN":
                if pin not in design.pins:
                    raise Unreadable(f"net {net} names unknown pin {pin}")
                if design.pins[pin].direction != "INPUT":
                    loads.setdefault(net, []).append(("PIN", pin))
                continue
            component = design.components.get(inst)
            if component is None:
                raise Unreadable(f"net {net} names unknown instance {inst}")
            direction = masters[component.master].pins.get(pin)
            if direction is None:
                raise Unreadable(f"{component.master} has no pin {pin}")
            if direction != "OUTPUT":
                loads.setdefault(net, []).append((inst, pin))
    net_of = {}
    for net, members in design.nets.items():
        for member in members:
            net_of[member] = net

    def output_net(inst, pin_name=None):
        master = masters[design.components[inst].master]
        for pin, direction in master.pins.items():
            if direction == "OUTPUT" and (pin_name is None or pin == pin_name) and (inst, pin) in net_of:
                return net_of[(inst, pin)]
        return None

    def next_element(net):
        """The nearest scan input, tile scan input or scan output behind buffers and inverters."""
        frontier, seen = [net], {net}
        for _ in range(PASS_THROUGH_DEPTH):
            following = []
            for current in frontier:
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        if pin.startswith("scan_out["):
                            return ("port", pin)
                        continue
                    master = design.components[inst].master
                    if SCAN_FLOP.match(master) and pin == "SCD":
                        return ("flop", inst)
                    if master == "ipm_tile" and pin.startswith("scan_in["):
                        return ("tile", inst, pin)
                    if PASS_THROUGH.match(master):
                        out = output_net(inst)
                        if out is not None and out not in seen:
                            seen.add(out)
                            following.append(out)
            frontier = following
        return None

    chains = {}
    for index in range(CHAINS[level]):
        net = net_of.get(("PIN", f"scan_in[{index}]"))
        flops, tiles, end = 0, [], None
        visited = set()
        while net is not None and net not in visited:
            visited.add(net)
            found = next_element(net)
            if found is None:
                break
            if found[0] == "port":
                end = found[1]
                break
            if found[0] == "flop":
                flops += 1
                net = output_net(found[1], "Q") or output_net(found[1])
            else:
                tiles.append(f"{found[1]}/{found[2]}")
                net = net_of.get((found[1], found[2].replace("scan_in", "scan_out")))
        chains[index] = (flops, tiles, end)
    return chains


def check_scan(report, design, masters, level, required):
    chains = trace_chains(design, masters, level)
    open_chains = [k for k, v in chains.items() if v[2] is None and v[0] == 0 and not v[1]]
    problems = []
    for index, (flops, tiles, end) in chains.items():
        if index in open_chains and not required:
            continue
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} ends at {end or 'nothing'}")
        if flops > CHAIN_FLOPS_MAX:
            problems.append(f"chain {index} has {flops} flops")
        if level == "top" and index < 4 * TILE_CHAINS:
            through = f"u_tile{index // TILE_CHAINS}/scan_in[{index % TILE_CHAINS}]"
            if tiles != [through]:
                problems.append(f"chain {index} passes {tiles or 'no tile'}, not {through}")
    longest = max((v[0] for v in chains.values()), default=0)
    stitched = len(chains) - len(open_chains)
    figure = (f"{stitched} of {CHAINS[level]} stitched, longest {longest} flops (max {CHAIN_FLOPS_MAX})"
              + (f"; {'; '.join(problems[:3])}" if problems else ""))
    if open_chains and not problems and not required:
        report.note("scan chains", f"{figure}; not stitched yet, so not judged: "
                    + " ".join(str(k) for k in open_chains))
        return
    report.item("scan chains", figure, not problems)


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Check a floorplanned or placed DEF against the floorplan rules.")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--level", choices=("top", "tile"), required=True)
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF files")
    parser.add_argument("--settings", required=True, help="the level's layout settings")
    parser.add_argument("--pin-order", help="pin order file (top level)")
    parser.add_argument("--require-scan", action="store_true", help="fail if the chains are not stitched")
    args = parser.parse_args()

    report = Report()
    try:
        masters = {}
        for path in args.lef:
            read_lef(path, masters)
        design = read_def(args.def_file)
        unknown = sorted({c.master for c in design.components.values() if c.master not in masters})
        if unknown:
            raise Unreadable(f"no LEF for {', '.join(unknown[:5])}")
        settings = read_settings(args.settings)
        if args.level == "top" and not args.pin_order:
            raise Unreadable("the top level needs --pin-order")
        order = read_pin_order(args.pin_order) if args.pin_order else None

        check_utilization(report, design, masters, args.level, settings)
        tiles = check_macros(report, design, masters, args.level)
        if args.level == "top":
            check_centre_channel(report, design, masters, tiles)
            check_tile_channels(report, design, masters, tiles)
        check_pin_sides(report, design)
        if order is not None:
            check_pin_order(report, design, order)
        else:
            report.note("pin order", "no pin-order file given for the tile")
        if args.level == "top":
            check_clock_pin(report, design)
        check_layers(report, design, settings, args.settings, args.level)
        check_scan(report, design, masters, args.level, args.require_scan)
    except Unreadable as error:
        print(f"ERROR {error}")
        print("FLOORPLAN CHECK FAIL (input not read)")
        return 2
    print(f"FLOORPLAN CHECK {'FAIL' if report.failed else 'PASS'} ({report.failed} failed)")
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())
