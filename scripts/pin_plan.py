# ============================================================================
# pin_plan.py
# Planned north-edge pins of ipm_top from the pin settings
# ============================================================================

import math
import re
from dataclasses import dataclass


class PlanError(Exception):
    pass


@dataclass
class PlannedPin:
    index: int
    name: str
    interface: str
    layer: str
    x: float


# ---------------------------------------------------------------- pin order
# The ruled comment above a group of lines names its interface.
def read_order(path):
    pins = []
    interface = ""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise PlanError(f"cannot read the pin order {path}: {error}")
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        title = re.fullmatch(r"#\s*-{4,}\s*(\S.*)", line)
        if title:
            interface = title.group(1)
            continue
        if not line or line.startswith("#"):
            continue
        bus = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", line)
        if bus:
            name, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            names = [f"{name}[{bit}]" for bit in range(first, last + step, step)]
        elif re.fullmatch(r"\w+", line):
            names = [line]
        else:
            raise PlanError(f"{path}:{number}: unreadable line '{line}'")
        if not interface:
            raise PlanError(f"{path}:{number}: {line} comes before any interface title")
        pins += [(name, interface) for name in names]
    if not pins:
        raise PlanError(f"{path} lists no pins")
    names = [name for name, _ in pins]
    doubled = sorted({name for name in names if names.count(name) > 1})
    if doubled:
        raise PlanError(f"{path} lists {', '.join(doubled[:5])} more than once")
    return pins


# ---------------------------------------------------------------- settings
def read_tcl_values(path, names):
    """Plain 'set NAME VALUE' lines of a Tcl file, for the names asked."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PlanError(f"cannot read {path}: {error}")
    values = {}
    for name in names:
        found = re.findall(rf"^\s*set\s+{name}\s+(\S+)\s*$", text, re.M)
        if len(found) != 1:
            raise PlanError(f"{path} sets {name} {len(found)} times, not once")
        values[name] = found[0]
    return values


def number(values, name, path):
    try:
        return float(values[name])
    except ValueError:
        raise PlanError(f"{path}: {name} is '{values[name]}', not a number")


@dataclass
class Settings:
    layer: str
    pitch: float
    clock_pin: str
    track_offset: float
    track_pitch: float


def read_settings(setup_path, pins_path):
    setup = read_tcl_values(setup_path, ("pin_layer", "pin_pitch", "clock_pin"))
    script = read_tcl_values(pins_path, ("track_offset", "track_pitch"))
    return Settings(setup["pin_layer"], number(setup, "pin_pitch", setup_path), setup["clock_pin"],
                    number(script, "track_offset", pins_path), number(script, "track_pitch", pins_path))


# ---------------------------------------------------------------- positions
# As the pin script places them: the clock pin on the track nearest the
# die's centre line, the rest at the pin pitch west and east of it. Tcl
# rounds halves away from zero.
def plan(order, settings, die_width):
    names = [name for name, _ in order]
    if settings.clock_pin not in names:
        raise PlanError(f"the clock pin {settings.clock_pin} is not in the pin order")
    tracks = math.floor((die_width / 2.0 - settings.track_offset) / settings.track_pitch + 0.5)
    clock_x = settings.track_offset + tracks * settings.track_pitch
    first_x = clock_x - names.index(settings.clock_pin) * settings.pitch
    return [PlannedPin(index, name, interface, settings.layer, first_x + index * settings.pitch)
            for index, (name, interface) in enumerate(order)]


# ---------------------------------------------------------------- DEF
@dataclass
class PlacedPin:
    name: str
    use: str
    shapes: list


@dataclass
class Layout:
    dbu: int
    die: tuple
    pins: dict


def read_def(path):
    """Die, units and every pin's shapes in microns, from the PINS section."""
    try:
        text = open(path).read()
    except OSError as error:
        raise PlanError(f"cannot read DEF {path}: {error}")
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^\s*PINS\s+(\d+)\s*;(.*?)^\s*END PINS\b", text, re.S | re.M)
    if not units or not die or not section:
        raise PlanError(f"{path}: no UNITS, rectangular DIEAREA or PINS section")
    dbu = int(units.group(1))
    pins = {}
    for chunk in section.group(2).split(";"):
        words = chunk.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise PlanError(f"{path}: unreadable pin {' '.join(words[:6])}")
        name = words[1]
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        shapes, pending, at = [], [], 0
        try:
            while at < len(words):
                if words[at] == "LAYER":
                    skip = 2 if words[at + 2] in ("MASK", "SPACING", "DESIGNRULEWIDTH") else 0
                    low = (int(words[at + 3 + skip]), int(words[at + 4 + skip]))
                    high = (int(words[at + 7 + skip]), int(words[at + 8 + skip]))
                    pending.append((words[at + 1], low, high))
                    at += 10 + skip
                elif words[at] in ("PLACED", "FIXED", "COVER"):
                    x, y = int(words[at + 2]), int(words[at + 3])
                    if words[at + 5] != "N":
                        raise PlanError(f"{path}: pin {name} has orientation {words[at + 5]}, only N is read")
                    shapes += [(layer, (x + x0) / dbu, (y + y0) / dbu, (x + x1) / dbu, (y + y1) / dbu)
                               for layer, (x0, y0), (x1, y1) in pending]
                    pending = []
                    at += 6
                else:
                    at += 1
        except (IndexError, ValueError):
            raise PlanError(f"{path}: unreadable shape of pin {name}")
        if pending:
            raise PlanError(f"{path}: pin {name} has shapes but no placement")
        pins[name] = PlacedPin(name, use, shapes)
    if len(pins) != int(section.group(1)):
        raise PlanError(f"{path}: PINS counts {section.group(1)} pins and holds {len(pins)}")
    return Layout(dbu, tuple(int(value) / dbu for value in die.groups()), pins)
