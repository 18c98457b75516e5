#!/usr/bin/env python3
# ============================================================================
# repair_groups.py
# Cells added or resized by placement, by net group
# ============================================================================

import argparse
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_shift"))
from netlist import NetlistError, Nets, bit_name, read_liberty, read_verilog  # noqa: E402

REPOSITORY = Path(__file__).resolve().parent.parent
BUILD = REPOSITORY / "build"
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
TILE = "ipm_tile"


def default_liberty():
    kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/lib"
    return [str(kit / "sky130_fd_sc_hd__tt_025C_1v80.lib"),
            str(BUILD / f"ipm_top/macros/{SRAM}_TT_1p8V_25C.lib"),
            str(BUILD / f"ipm_tile/views/{TILE}_tt_025C_1v80.lib")]


def default_lef():
    platform = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/sky130hd/lef"
    return [str(platform / "sky130_fd_sc_hd_merged.lef"),
            str(BUILD / f"ipm_top/macros/{SRAM}.lef"),
            str(BUILD / f"ipm_top/macros/{TILE}.lef")]


# ---------------------------------------------------------------- net groups
# A group is matched by the root of a net's buffer tree: the port or the
# driver pin found by walking upstream through buffers and inverters. Each
# pattern must match something in the netlist, or the group list is stale.
# Names use * and ? only, so that brackets in bit names stay literal.
RESET_PORTS = ["rst_n", "presetn"]
RESET_STAGES = ["*reset*.stage*"]
RESET_PINS = ["RESET_B", "SET_B"]
TILE_RESET = ["rst_n"]
TILE_COMMAND = ["cmd_*"]
TILE_BROADCAST = ["bc_data"]
TILE_REDUCTION = ["ps_data", "ps_valid", "ps_error"]
BROADCAST_LAUNCH = ["u_rbn.bc_q[*"]
REDUCTION_REGISTERS = ["u_rbn.capture_*", "u_rbn.g_lane[*].u_add4.*"]
SRAM_INPUTS = ["addr0", "addr1", "din0", "wmask0", "csb0", "csb1", "web0"]
SRAM_OUTPUTS = ["dout0", "dout1"]
SRAM_CAPTURE = ["u_ram_*.p0_rdata[*", "u_ram_*.p1_rdata[*"]

GROUPS = ["broadcast", "command", "sram", "reduction", "reset", "scan enable", "clock-gate enable", "other"]
GROUP_TITLES = {
    "broadcast":         "broadcast words",
    "command":           "command word and lane enables",
    "sram":              "SRAM address and data",
    "reduction":         "reduction partial sums",
    "reset":             "resets",
    "scan enable":       "scan enable",
    "clock-gate enable": "clock-gate enables",
    "other":             "other",
}

# Groups that must stay empty at this level, with the reason. The top has
# clock gates of its own since every held register group was gated.
ABSENT = {}


TIE_CELL = "sky130_fd_sc_hd__conb_"


def bus(pin):
    return pin.split("[")[0]


def glob_regex(patterns):
    parts = [re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".") for pattern in patterns]
    return re.compile("^(?:" + "|".join(parts) + ")$")


# ---------------------------------------------------------------- LEF
def read_lef(paths):
    """Size of every macro and the centre of each pin's first shape, in um."""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise NetlistError(f"cannot read LEF {path}: {error}")
        macro = pin = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"size": None, "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "SIZE" and len(words) >= 4:
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = words[1]
            elif words[0] == "RECT" and pin is not None and pin not in macro["pins"]:
                x0, y0, x1, y1 = (float(word) for word in words[1:5])
                macro["pins"][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
        if not macros:
            raise NetlistError(f"no macro in LEF {path}")
    return macros


# ---------------------------------------------------------------- DEF
UNESCAPE = re.compile(r"\\(.)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
PIN_NAME = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
PIN_PLACE = re.compile(r"\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")


def read_def(path):
    """Origin and orientation of each placed component and location of each port, in um."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise NetlistError(f"cannot read DEF {path}: {error}")
    dbu = None
    section = None
    components = {}
    ports = {}
    port = None
    expected = {}
    ended = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if words[:2] == ["END", "DESIGN"]:
            ended = True
        elif words[0] == "UNITS" and len(words) >= 4:
            dbu = float(words[3])
        elif words[0] in ("COMPONENTS", "PINS") and len(words) >= 2:
            section = words[0]
            expected[section] = int(words[1])
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = COMPONENT.match(line)
            if match is None:
                raise NetlistError(f"{path}: unplaced or unreadable component: {line.strip()[:80]}")
            name, master, x, y, orient = match.groups()
            components[UNESCAPE.sub(r"\1", name)] = (master, int(x), int(y), orient)
        elif section == "PINS":
            match = PIN_NAME.match(line)
            if match:
                port = UNESCAPE.sub(r"\1", match.group(1))
            place = PIN_PLACE.search(line)
            if place and port is not None:
                ports[port] = (int(place.group(1)), int(place.group(2)))
    if not ended:
        raise NetlistError(f"{path} ends before END DESIGN")
    if dbu is None:
        raise NetlistError(f"{path} has no UNITS line")
    for section in ("COMPONENTS", "PINS"):
        if section not in expected:
            raise NetlistError(f"{path} has no {section} section")
    if len(components) != expected["COMPONENTS"]:
        raise NetlistError(f"{path}: {len(components)} of {expected['COMPONENTS']} components read")
    scale = 1.0 / dbu
    return ({name: (master, x * scale, y * scale, orient) for name, (master, x, y, orient) in components.items()},
            {name: (x * scale, y * scale) for name, (x, y) in ports.items()})


# ---------------------------------------------------------------- connectivity
class Design:
    """One flat module: each instance pin bit and port bit on a net, with the net's driver and loads."""

    def __init__(self, module, cells, label):
        self.module = module
        self.cells = cells
        self.label = label
        self.instances = {}
        self.pins = defaultdict(dict)
        self.driver = {}
        self.loads = defaultdict(list)
        nets = Nets(module)
        unknown = set()
        for instance in module.instances:
            if instance.cell not in cells:
                unknown.add(instance.cell)
                continue
            self.instances[instance.name] = instance
            directions = cells[instance.cell].directions
            for pin, bits in instance.pins.items():
                direction = directions.get(pin)
                if direction is None:
                    raise NetlistError(f"{label}: {instance.name} ({instance.cell}) has no pin {pin}")
                width = len(bits)
                for position, bit in enumerate(bits):
                    if bit[0] == "const":
                        continue
                    name = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    net = nets.find(bit)
                    self.pins[instance.name][name] = net
                    end = (instance.name, name)
                    if direction == "output":
                        if net in self.driver:
                            raise NetlistError(f"{label}: two drivers on {bit_name(net)}")
                        self.driver[net] = end
                    else:
                        self.loads[net].append(end)
        if unknown:
            raise NetlistError(f"{label}: cells in no Liberty file: {', '.join(sorted(unknown)[:8])}")
        self.port_net = {}
        for port in module.ports:
            direction = module.directions.get(port)
            for bit in module.bits_of(port):
                net = nets.find(bit)
                self.port_net[bit_name(bit)] = net
                end = ("", bit_name(bit))
                if direction == "input":
                    self.driver.setdefault(net, end)
                elif direction == "output":
                    self.loads[net].append(end)
        if not self.instances:
            raise NetlistError(f"{label} holds no instance")

    def cell(self, name):
        return self.cells[self.instances[name].cell]

    def polarity(self, name):
        return self.cell(name).pass_polarity() if name else None

    def input_net(self, name):
        cell = self.cell(name)
        return self.pins[name].get(cell.inputs()[0])

    def output_nets(self, name):
        cell = self.cell(name)
        return [self.pins[name][pin] for pin in sorted(cell.outputs()) if pin in self.pins[name]]

    def root(self, net):
        """The driver end of a net's buffer tree, walking upstream through buffers and inverters."""
        seen = set()
        while True:
            end = self.driver.get(net)
            if end is None or self.polarity(end[0]) is None:
                return end, net
            if net in seen:
                raise NetlistError(f"{self.label}: buffer loop through {bit_name(net)}")
            seen.add(net)
            net = self.input_net(end[0])
            if net is None:
                return end, None

    def leaves(self, net):
        """Loads of a net's buffer tree past every buffer and inverter."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for end in self.loads.get(current, ()):
                if self.polarity(end[0]) is not None:
                    stack.extend(self.output_nets(end[0]))
                else:
                    found.append(end)
        return found


# ---------------------------------------------------------------- cones
def combinational(design, name):
    if not name:
        return False
    cell = design.cell(name)
    return not cell.sequential and cell.name.startswith("sky130_fd_sc_hd__")


def cone_labels(nets, expand, own):
    """For every net, the union of its own labels and those of the nets that expand() opens from it."""
    labels = {}
    for start in nets:
        if start in labels:
            continue
        stack = [(start, False)]
        while stack:
            net, done = stack.pop()
            if done:
                found = set(own(net))
                for child in expand(net):
                    found |= labels.get(child, set())
                labels[net] = found
            elif net not in labels:
                labels[net] = set()
                stack.append((net, True))
                stack.extend((child, False) for child in expand(net) if child not in labels)
    return labels


def sink_labels(design, classify_end):
    """For every net, the labels of the endpoints in its combinational fan-out cone."""
    def expand(net):
        return [output for end in design.loads.get(net, ()) if combinational(design, end[0])
                for output in design.output_nets(end[0])]

    def own(net):
        return {classify_end(end) for end in design.loads.get(net, ()) if not combinational(design, end[0])}

    return cone_labels(list(design.driver), expand, own)


def source_labels(design, classify_start):
    """For every net, the labels of the start points in its combinational fan-in cone."""
    def expand(net):
        end = design.driver.get(net)
        if end is None or not combinational(design, end[0]):
            return []
        cell = design.cell(end[0])
        return [input_net for pin, input_net in design.pins[end[0]].items() if cell.directions.get(pin) == "input"]

    def own(net):
        end = design.driver.get(net)
        return set() if end is None or combinational(design, end[0]) else {classify_start(end)}

    return cone_labels(list(design.driver), expand, own)


# ---------------------------------------------------------------- grouping
class Grouper:
    def __init__(self, design):
        self.design = design
        self.reset_stage = glob_regex(RESET_STAGES)
        self.broadcast_launch = glob_regex(BROADCAST_LAUNCH)
        self.reduction_registers = glob_regex(REDUCTION_REGISTERS)
        self.sram_capture = glob_regex(SRAM_CAPTURE)
        self.tile_command = glob_regex(TILE_COMMAND)
        self.sinks = sink_labels(design, self.sink_kind)
        self.sources = source_labels(design, self.source_kind)

    def master(self, instance):
        return self.design.instances[instance].cell

    def sink_kind(self, end):
        instance, pin = end
        if not instance:
            return "port"
        master = self.master(instance)
        port = bus(pin)
        if master == TILE:
            if self.tile_command.match(port):
                return "command"
            if port in TILE_BROADCAST:
                return "broadcast"
            if port in TILE_RESET:
                return "reset"
        elif master == SRAM and port in SRAM_INPUTS:
            return "sram"
        elif self.design.cell(instance).clock_gate and pin == "GATE":
            return "clock-gate enable"
        elif pin in RESET_PINS:
            return "reset"
        elif pin == "D" and self.broadcast_launch.match(instance):
            return "broadcast"
        elif pin in ("SCD", "SCE"):
            return "scan"
        return "other"

    def source_kind(self, end):
        instance, pin = end
        if not instance:
            return "port"
        master = self.master(instance)
        if master == TILE and bus(pin) in TILE_REDUCTION:
            return "reduction"
        if self.reduction_registers.match(instance):
            return "reduction"
        if self.design.cell(instance).name.startswith("sky130_fd_sc_hd__conb"):
            return "constant"
        return "other"

    # The rules are tried in order, so a tree that reaches a tile's command
    # pin and other logic as well counts as command, and one that only feeds
    # the broadcast launch registers counts as broadcast.
    def classify(self, root, net):
        design = self.design
        instance, pin = root if root else ("", "")
        leaves = design.leaves(net) if net is not None else []
        kinds = Counter(self.sink_kind(end) for end in leaves)
        del kinds["scan"]
        master = self.master(instance) if instance else ""
        sinks = self.sinks.get(net, set()) - {"scan"}
        sources = self.sources.get(net, set()) - {"constant"}

        if not instance and pin == "scan_en":
            return "scan enable"
        if (not instance and pin in RESET_PORTS) or (instance and self.reset_stage.match(instance)) \
                or kinds["reset"] * 2 > sum(kinds.values()) > 0:
            return "reset"
        if kinds["clock-gate enable"] or sinks == {"clock-gate enable"}:
            return "clock-gate enable"
        if kinds["command"] or sinks == {"command"}:
            return "command"
        if kinds["broadcast"] or (instance and self.broadcast_launch.match(instance)) or sinks == {"broadcast"}:
            return "broadcast"
        if kinds["sram"] or master == SRAM or (instance and self.sram_capture.match(instance)) or sinks == {"sram"}:
            return "sram"
        if (master == TILE and bus(pin) in TILE_REDUCTION) or (instance and self.reduction_registers.match(instance)) \
                or sources == {"reduction"}:
            return "reduction"
        return "other"


def check_patterns(design):
    """Every name pattern must match an instance, pin or port of the netlist."""
    instances = list(design.instances)
    tile_pins = {pin.split("[")[0] for name in instances if design.instances[name].cell == TILE
                 for pin in design.pins[name]}
    sram_pins = {pin.split("[")[0] for name in instances if design.instances[name].cell == SRAM
                 for pin in design.pins[name]}
    cell_pins = {pin for name in instances for pin in design.pins[name]}
    ports = {name.split("[")[0] for name in design.port_net}
    missing = []

    def need(group, what, patterns, names):
        for pattern in patterns:
            regex = glob_regex([pattern])
            if not any(regex.match(name) for name in names):
                missing.append(f"{group}: {what} '{pattern}' matches nothing")

    need("reset", "port", RESET_PORTS, ports)
    need("reset", "instance", RESET_STAGES, instances)
    need("reset", "pin", RESET_PINS, cell_pins)
    need("reset", "tile pin", TILE_RESET, tile_pins)
    need("scan enable", "port", ["scan_en"], ports)
    need("command", "tile pin", TILE_COMMAND, tile_pins)
    need("broadcast", "tile pin", TILE_BROADCAST, tile_pins)
    need("broadcast", "instance", BROADCAST_LAUNCH, instances)
    need("reduction", "tile pin", TILE_REDUCTION, tile_pins)
    need("reduction", "instance", REDUCTION_REGISTERS, instances)
    need("sram", "SRAM pin", SRAM_INPUTS + SRAM_OUTPUTS, sram_pins)
    need("sram", "instance", SRAM_CAPTURE, instances)
    return missing


# ---------------------------------------------------------------- locations
class Locator:
    def __init__(self, components, ports, macros):
        self.components = components
        self.ports = ports
        self.macros = macros

    def point(self, end):
        instance, pin = end
        if not instance:
            return self.ports.get(pin)
        if instance not in self.components:
            return None
        master, x, y, orient = self.components[instance]
        macro = self.macros.get(master)
        if macro is None or macro["size"] is None:
            raise NetlistError(f"no LEF size for {master}")
        width, height = macro["size"]
        if master in (TILE, SRAM):
            if pin not in macro["pins"]:
                raise NetlistError(f"LEF of {master} has no pin {pin}")
            px, py = macro["pins"][pin]
        else:
            px, py = width / 2, height / 2
        if orient == "N":
            return x + px, y + py
        if orient == "FS":
            return x + px, y + height - py
        if orient == "FN":
            return x + width - px, y + py
        if orient == "S":
            return x + width - px, y + height - py
        raise NetlistError(f"{instance} has orientation {orient}, which this script does not transform")


def span(locator, root, leaves):
    start = locator.point(root) if root else None
    points = [point for point in (locator.point(end) for end in leaves) if point is not None]
    if start is None or not points:
        return None
    return max(abs(px - start[0]) + abs(py - start[1]) for px, py in points)


# ---------------------------------------------------------------- breakdown
def breakdown(reference, placed, locator):
    grouper = Grouper(reference)
    missing = check_patterns(reference)

    # Every tree of the synthesized netlist, with its group
    tree_group = {}
    for net, end in reference.driver.items():
        if reference.polarity(end[0]) is None:
            tree_group[net] = grouper.classify(end, net)

    def reference_root(end):
        """Root tree of a placed driver end, by the same instance pin or port in the synthesized netlist."""
        instance, pin = end
        if not instance:
            net = reference.port_net.get(pin)
        else:
            if instance not in reference.instances:
                raise NetlistError(f"root {instance} of a placed tree is not in the synthesized netlist")
            net = reference.pins[instance].get(pin)
        if net is None:
            raise NetlistError(f"{instance or 'port'} {pin} has no net in the synthesized netlist")
        return reference.root(net)

    rows = {group: Counter() for group in GROUPS}
    per_tree = defaultdict(Counter)

    def count(kind, reference_end, reference_net):
        if reference_net not in tree_group:
            tree_group[reference_net] = grouper.classify(reference_end, reference_net)
        rows[tree_group[reference_net]][kind] += 1
        per_tree[reference_net][kind] += 1

    # Cells that synthesis did not have: each must be a buffer, an inverter or
    # a tie cell that design repair split off an overloaded tie.
    added = [name for name in placed.instances if name not in reference.instances]
    ties = [name for name in added if placed.instances[name].cell.startswith(TIE_CELL)]
    for name in added:
        if name in ties:
            continue
        polarity = placed.polarity(name)
        if polarity is None:
            raise NetlistError(f"{name} ({placed.instances[name].cell}) was added but is no buffer or inverter")
        end, _ = placed.root(placed.input_net(name))
        if end is None:
            raise NetlistError(f"the tree of {name} has no driver")
        reference_end, reference_net = reference_root(end)
        count("inverters" if polarity else "buffers", reference_end, reference_net)

    # Cells kept under another master, and cells of synthesis that placement took out
    for name, instance in reference.instances.items():
        if not instance.cell.startswith("sky130_fd_sc_hd__"):
            continue
        outputs = [pin for pin in sorted(reference.cell(name).outputs()) if pin in reference.pins[name]]
        if not outputs:
            if name not in placed.instances:
                raise NetlistError(f"{name} ({instance.cell}) was taken out but drives no net")
            continue
        if reference.polarity(name) is not None:
            reference_end, reference_net = reference.root(reference.input_net(name))
        else:
            reference_end, reference_net = (name, outputs[0]), reference.pins[name][outputs[0]]
        if name not in placed.instances:
            count("removed", reference_end, reference_net)
        elif placed.instances[name].cell != instance.cell:
            count("resized", reference_end, reference_net)

    removed = sum(rows[group]["removed"] for group in GROUPS)
    if len(placed.instances) != len(reference.instances) + len(added) - removed:
        raise NetlistError(f"{len(reference.instances)} cells + {len(added)} added - {removed} removed "
                           f"differs from the {len(placed.instances)} placed")

    trees = Counter(tree_group.values())
    for group in GROUPS:
        rows[group]["trees"] = trees[group]
        if group in ABSENT:
            if trees[group]:
                missing.append(f"{group}: {trees[group]} trees found, where this level has {ABSENT[group]}")
        elif trees[group] == 0:
            missing.append(f"{group}: no net of the netlist falls in this group")
    if missing:
        raise NetlistError("group list is stale:\n  " + "\n  ".join(missing))

    # Driver-to-farthest-load distance of each tree that gained cells
    tree_span = {}
    spans = defaultdict(list)
    for net, counts in per_tree.items():
        if not (counts["buffers"] + counts["inverters"]):
            continue
        end = reference.driver.get(net)
        distance = span(locator, end, reference.leaves(net))
        tree_span[net] = distance
        if distance is not None:
            spans[tree_group[net]].append(distance)
    for group in GROUPS:
        rows[group]["median span"] = statistics.median(spans[group]) if spans[group] else None
        rows[group]["trees with added cells"] = len([net for net, counts in per_tree.items()
                                                     if tree_group[net] == group
                                                     and counts["buffers"] + counts["inverters"]])
    return rows, per_tree, tree_group, tree_span, len(added) - len(ties), len(ties)


# ---------------------------------------------------------------- report
COLUMNS = [("Group", None), ("Trees", "trees"), ("Trees hit", "trees with added cells"), ("Buffers", "buffers"),
           ("Inverters", "inverters"), ("Resized", "resized"), ("Removed", "removed"), ("Share", None),
           ("Median span (um)", "median span")]


def report(rows, added, ties, counts, reference_path, placed_path):
    total_added = sum(rows[group]["buffers"] + rows[group]["inverters"] for group in GROUPS)
    if total_added != added:
        raise NetlistError(f"{added} cells were added but {total_added} were given a group")
    body = []
    for group in GROUPS:
        row = rows[group]
        share = (row["buffers"] + row["inverters"]) / added if added else 0.0
        span_text = "-" if row["median span"] is None else f"{row['median span']:,.0f}"
        name = GROUP_TITLES[group] + (" (absent)" if group in ABSENT else "")
        body.append([name] + [f"{row[key]:,}" for _, key in COLUMNS[1:7]] + [f"{100 * share:.1f}%", span_text])
    totals = [sum(rows[group][key] for group in GROUPS) for _, key in COLUMNS[1:7]]
    body.append(["total"] + [f"{value:,}" for value in totals] + ["100%", ""])
    header = [title for title, _ in COLUMNS]
    widths = [max(len(line[column]) for line in [header] + body) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(words):
        return "  ".join(word.ljust(width) if column == 0 else word.rjust(width)
                         for column, (word, width) in enumerate(zip(words, widths))).rstrip()

    text = [f"reference  {reference_path} ({counts[0]:,} instances)",
            f"placed     {placed_path} ({counts[1]:,} instances)",
            f"added      {added:,} buffers and inverters, {ties:,} tie cells", "",
            rule, line(header), rule] + [line(words) for words in body] + [rule]
    return "\n".join(text) + "\n"


def tree_listing(per_tree, tree_group, tree_span, reference, most):
    ranked = sorted(per_tree, key=lambda net: (-(per_tree[net]["buffers"] + per_tree[net]["inverters"]),
                                               bit_name(net)))
    lines = []
    for net in ranked[:most]:
        counts = per_tree[net]
        end = reference.driver.get(net, ("", "?"))
        distance = tree_span.get(net)
        lines.append({"net": bit_name(net), "group": tree_group[net],
                      "driver": f"{end[0]}/{end[1]}" if end[0] else f"port {end[1]}",
                      "loads": len(reference.leaves(net)),
                      "added": counts["buffers"] + counts["inverters"], "resized": counts["resized"],
                      "span_um": None if distance is None else round(distance, 1)})
    return lines


# ---------------------------------------------------------------- other trees by unit
# A tree of the other group belongs to the unit of its driver where that is
# a register or a macro, and otherwise to the unit of the start points of
# its fan-in cone, or to several units where those differ.
def unit_of(name):
    first = name.split(".")[0]
    return first if first.startswith("u_") else "top"


def other_by_unit(reference, per_tree, tree_group):
    starts = source_labels(reference, lambda end: unit_of(end[0]) if end[0] else "ports")
    units = Counter()
    for net, counts in per_tree.items():
        if tree_group[net] != "other":
            continue
        end = reference.driver.get(net)
        if end and end[0] and not combinational(reference, end[0]):
            unit = unit_of(end[0])
        else:
            found = starts.get(net, set()) - {"top"}
            unit = found.pop() if len(found) == 1 else "several units"
        units[unit] += counts["buffers"] + counts["inverters"]
    return units


# Two inverters in a row with nothing else on the net between them act as
# one buffer, so such links are counted apart.
def inverter_links(reference, placed):
    links = 0
    for name in placed.instances:
        if name in reference.instances or placed.polarity(name) != 1:
            continue
        loads = placed.loads.get(placed.output_nets(name)[0], [])
        if len(loads) == 1 and loads[0][0] and loads[0][0] not in reference.instances \
                and placed.polarity(loads[0][0]) == 1:
            links += 1
    return links


# ---------------------------------------------------------------- placed cells
def standard_cells(components, macros):
    """Count and area of the placed standard cells, taps left out."""
    count, area = 0, 0.0
    for master, *_ in components.values():
        if master in (TILE, SRAM) or "tapvpwrvgnd" in master:
            continue
        if master not in macros or macros[master]["size"] is None:
            raise NetlistError(f"no LEF size for {master}")
        width, height = macros[master]["size"]
        count += 1
        area += width * height
    return count, area


# ---------------------------------------------------------------- register drivers
def register_drivers(reference, tree_group, components, group):
    """Where the registers that drive a group's trees sit, by register name, from their origins in um."""
    stems = defaultdict(list)
    for net, found in tree_group.items():
        end = reference.driver.get(net)
        if found != group or not end or not end[0] or not reference.cell(end[0]).sequential:
            continue
        if end[0] not in components:
            raise NetlistError(f"register {end[0]} is not in the placed DEF")
        stem = re.sub(r"\[\d+\]", "", end[0]).split("$")[0]
        stems[stem].append(components[end[0]][1:3])
    lines = []
    for stem in sorted(stems, key=lambda stem: (-len(stems[stem]), stem)):
        xs = sorted(point[0] for point in stems[stem])
        ys = sorted(point[1] for point in stems[stem])
        lines.append(f"{stem:<40} {len(xs):>5}"
                     f"  x {xs[0]:>7,.0f} to {xs[-1]:>7,.0f} (median {statistics.median(xs):>7,.0f})"
                     f"  y {ys[0]:>7,.0f} to {ys[-1]:>7,.0f} (median {statistics.median(ys):>7,.0f})")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Buffers, inverters and resized cells of a placed netlist "
                                                 "that its synthesized netlist lacks, by net group.")
    parser.add_argument("--reference", default=str(BUILD / "ipm_top/2_scan_swap.v"),
                        help="netlist before placement (synthesis with scan flops swapped in)")
    parser.add_argument("--placed", default=str(BUILD / "ipm_top/4_scan_stitch.v"), help="placed netlist")
    parser.add_argument("--def", dest="def_path", help="placed DEF, for locations; beside --placed by default")
    parser.add_argument("--top", default="ipm_top")
    parser.add_argument("--liberty", action="append", help="Liberty files, repeatable")
    parser.add_argument("--lef", action="append", help="LEF files with the cell and macro sizes, repeatable")
    parser.add_argument("--trees", type=int, default=40, help="trees listed, most added cells first")
    parser.add_argument("--locate", action="append", default=[], choices=GROUPS,
                        help="list where the registers that drive the group's trees sit, repeatable")
    parser.add_argument("--json", help="file for the table and the tree listing")
    args = parser.parse_args()

    def_path = args.def_path or str(Path(args.placed).with_suffix(".def"))
    try:
        cells = read_liberty(args.liberty or default_liberty())
        modules = {}
        for label, path in (("reference", args.reference), ("placed", args.placed)):
            found = read_verilog([path])
            if args.top not in found:
                raise NetlistError(f"{path} holds no module {args.top}")
            modules[label] = Design(found[args.top], cells, label)
        components, ports = read_def(def_path)
        macros = read_lef(args.lef or default_lef())
        locator = Locator(components, ports, macros)
        placed_cells, placed_area = standard_cells(components, macros)
        rows, per_tree, tree_group, tree_span, added, ties = breakdown(modules["reference"], modules["placed"],
                                                                      locator)
        counts = (len(modules["reference"].instances), len(modules["placed"].instances))
        text = report(rows, added, ties, counts, args.reference, args.placed)
        trees = tree_listing(per_tree, tree_group, tree_span, modules["reference"], args.trees)
        units = other_by_unit(modules["reference"], per_tree, tree_group)
        links = inverter_links(modules["reference"], modules["placed"])
        located = {group: register_drivers(modules["reference"], tree_group, components, group)
                   for group in args.locate}
    except NetlistError as error:
        print(f"repair_groups: {error}", file=sys.stderr)
        return 1
    print(text, end="")
    print(f"standard cells placed, taps left out: {placed_cells:,}, {placed_area:,.0f} um2")
    print(f"added inverters driving one added inverter alone: {links:,}")
    print()
    print("added cells of the other group by unit:")
    for unit, count in units.most_common():
        print(f"  {unit:<16} {count:>6,}")
    for group, lines in located.items():
        print()
        print(f"registers that drive the trees of group {group}, in um:")
        for line in lines:
            print(f"  {line}")
    if trees:
        print()
        print(f"{'net':<44} {'group':<18} {'loads':>6} {'added':>6} {'resized':>7} {'span um':>8}  driver")
    for tree in trees:
        span_text = "-" if tree["span_um"] is None else f"{tree['span_um']:,.0f}"
        print(f"{tree['net']:<44} {tree['group']:<18} {tree['loads']:>6} {tree['added']:>6} "
              f"{tree['resized']:>7} {span_text:>8}  {tree['driver']}")
    if args.json:
        table = {group: {key: value for key, value in rows[group].items()} for group in GROUPS}
        Path(args.json).write_text(json.dumps({"groups": table, "added": added, "ties": ties, "inverter_links": links,
                                               "other_by_unit": dict(units), "trees": trees}, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
