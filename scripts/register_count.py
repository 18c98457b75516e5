#!/usr/bin/env python3
# ============================================================================
# register_count.py
# Registers on each tile's partial-sum and broadcast paths
# ============================================================================

import argparse
import json
import os
import re
import subprocess
import sys
from collections import defaultdict, deque
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "scan_shift"))
from netlist import NetlistError, read_liberty  # noqa: E402

TILES = 4
LANES = 2
WORD = 32
DEPTH_LIMIT = 6

# Registers between the path's first register and its end, from the
# pipeline table of Datapath and arithmetic, section 3.3: the capture
# register (T+8) on the partial-sum path, none on the broadcast path
# between the launch register (T+12) and the tile's input register (T+13).
EXPECTED = {"partial sum": 1, "broadcast": 0}

REGISTER_TYPES = {
    "$dff", "$dffe", "$adff", "$adffe", "$sdff", "$sdffe", "$sdffce", "$aldff", "$aldffe",
    "$dffsr", "$dffsre", "$dlatch", "$adlatch", "$dlatchsr",
}
# Memories are state but lie on neither path, so their ports are not followed.
STATE_TYPES = {"$scopeinfo", "$mem", "$mem_v2", "$memrd", "$memrd_v2", "$memwr", "$memwr_v2", "$meminit", "$meminit_v2"}
DECORATION = re.compile(r"^(\$driver\$)|(\$_[A-Za-z0-9_]+_)$|(\$\d+)$")


class CheckError(Exception):
    pass


# ---------------------------------------------------------------- netlist
def elaborate(args, json_path, log_path):
    commands = [f"read_liberty -lib {lib}" for lib in args.liberty]
    if args.rtl:
        design = json.loads(Path(args.rtl).read_text())
        files = " ".join(design["files"])
        top = design["top"]
        commands += [f"read_slang {files} --top {top}", f"hierarchy -top {top}", "proc", "flatten", "opt_clean"]
    else:
        top = args.top
        commands += [f"read_verilog {path}" for path in args.netlist]
        commands += [f"hierarchy -top {top}", "flatten"]
    commands.append(f"write_json {json_path}")
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log_path, "w") as log:
        status = subprocess.run(["yosys", "-q", "-p", "; ".join(commands)], stdout=log, stderr=subprocess.STDOUT,
                                env=environment).returncode
    if status != 0:
        raise CheckError(f"Yosys ended with status {status}, see {log_path}")
    return top


class Graph:
    def __init__(self, module, cells):
        self.fanout = defaultdict(list)
        self.registers = {}
        self.names = defaultdict(set)
        self.driver = {}
        unknown = set()

        for name, net in module["netnames"].items():
            if net.get("hide_name"):
                continue
            offset = net.get("offset", 0)
            bits = net["bits"]
            for position, bit in enumerate(bits):
                if isinstance(bit, int):
                    self.names[bit].add(f"{name}[{position + offset}]" if len(bits) > 1 else name)

        for name, cell in module["cells"].items():
            kind = cell["type"]
            directions = cell.get("port_directions", {})
            connections = cell["connections"]
            if kind in REGISTER_TYPES:
                self.add_register(name, connections.get("D", []), connections.get("Q", []), "Q")
                continue
            if kind in STATE_TYPES:
                continue
            if not kind.startswith("$"):
                library_cell = cells.get(kind)
                if library_cell is None:
                    unknown.add(kind)
                    continue
                if library_cell.sequential:
                    for pin in library_cell.outputs():
                        if pin in connections:
                            self.add_register(name, connections.get("D", []), connections[pin], pin)
                    continue
            inputs = [bit for port, bits in connections.items() if directions.get(port) == "input" for bit in bits]
            outputs = [bit for port, bits in connections.items() if directions.get(port) == "output" for bit in bits]
            if not directions:
                unknown.add(kind)
                continue
            for bit in inputs:
                if isinstance(bit, int):
                    self.fanout[bit].append(("comb", name, outputs))
            for bit in outputs:
                self.driver.setdefault(bit, ("comb", name))
        if unknown:
            raise CheckError(f"cells of unknown direction or function: {', '.join(sorted(unknown)[:8])}")

    def add_register(self, name, d_bits, q_bits, pin):
        label = DECORATION.sub("", name.lstrip("\\"))
        for position, q_bit in enumerate(q_bits):
            if not isinstance(q_bit, int):
                continue
            key = (name, pin, position)
            register_names = {f"{label}[{position}]" if len(q_bits) > 1 else label}
            self.registers[key] = register_names
            self.driver[q_bit] = ("register", key)
            d_bit = d_bits[position] if len(d_bits) == len(q_bits) else None
            if d_bit is not None and isinstance(d_bit, int):
                self.fanout[d_bit].append(("register", key, q_bit))

    def register_names(self, key, q_bit):
        return self.registers[key] | self.names.get(q_bit, set())

    def find_registers(self, prefix, pattern=None, indices=None, own_name=False):
        """Q bits of register bits by name. Net names that merely alias a
        register's output are left out where own_name is set."""
        found = {}
        for bit, (kind, *rest) in self.driver.items():
            if kind != "register":
                continue
            names = self.registers[rest[0]] if own_name else self.register_names(rest[0], bit)
            for name in names:
                if not name.startswith(prefix):
                    continue
                match = pattern.match(name) if pattern else True
                if match and (indices is None or int(match.group(1)) in indices):
                    found[bit] = name
                    break
        return found


def walk(graph, start_bit, is_sink):
    """Register depths at which sinks are reached from one register output."""
    reached = {}
    seen = {(start_bit, 0)}
    parent = {}
    queue = deque([(start_bit, 0)])
    while queue:
        bit, depth = queue.popleft()
        for edge in graph.fanout.get(bit, []):
            if edge[0] == "comb":
                for out in edge[2]:
                    if isinstance(out, int) and (out, depth) not in seen:
                        seen.add((out, depth))
                        parent[(out, depth)] = (bit, depth, None)
                        queue.append((out, depth))
                continue
            _, key, q_bit = edge
            if is_sink(q_bit) is not None:
                reached.setdefault(q_bit, set()).add(depth)
                if (q_bit, depth) not in parent:
                    parent[(q_bit, depth)] = (bit, depth, None)
                continue
            if depth < DEPTH_LIMIT and (q_bit, depth + 1) not in seen:
                seen.add((q_bit, depth + 1))
                parent[(q_bit, depth + 1)] = (bit, depth, key)
                queue.append((q_bit, depth + 1))
    return reached, parent


def path_registers(graph, parent, sink, depth):
    registers = []
    state = (sink, depth)
    while state in parent:
        bit, level, key = parent[state]
        if key is not None:
            registers.append(sorted(graph.registers[key])[0])
        state = (bit, level)
    return list(reversed(registers))


# ---------------------------------------------------------------- paths
def lane_bits(lane):
    return range(lane * WORD, (lane + 1) * WORD)


def check_paths(graph):
    results = []
    problems = []
    adders = {}
    for lane in range(LANES):
        adders[lane] = set(graph.find_registers(f"u_rbn.g_lane[{lane}].u_add4.", own_name=True))
        if not adders[lane]:
            raise CheckError(f"no register of the lane {lane} adder (u_rbn.g_lane[{lane}].u_add4) found")
    adder_lane = {bit: lane for lane, bits in adders.items() for bit in bits}

    for lane in range(LANES):
        launch = graph.find_registers("u_rbn.bc_q[", re.compile(r"^u_rbn\.bc_q\[(\d+)\]$"), lane_bits(lane))
        if len(launch) != WORD:
            raise CheckError(f"{len(launch)} broadcast launch register bits of lane {lane} found, not {WORD}")
        tile_inputs = {}
        for tile in range(TILES):
            bits = graph.find_registers(f"u_tile{tile}.bc_q[", re.compile(rf"^u_tile{tile}\.bc_q\[(\d+)\]$"),
                                        lane_bits(lane))
            if len(bits) != WORD:
                raise CheckError(f"{len(bits)} broadcast input register bits of tile {tile} lane {lane} found,"
                                 f" not {WORD}")
            tile_inputs.update({bit: tile for bit in bits})

        # partial sum: tile output register to the adder's first stage
        for tile in range(TILES):
            prefix = f"u_tile{tile}.g_lane[{lane}].u_lane.ps_word["
            starts = graph.find_registers(prefix, re.compile(re.escape(prefix) + r"(\d+)\]$"), range(WORD))
            if len(starts) != WORD:
                raise CheckError(f"{len(starts)} partial-sum register bits of tile {tile} lane {lane} found,"
                                 f" not {WORD}")
            depths = set()
            between = set()
            for bit in starts:
                reached, parent = walk(graph, bit, lambda q_bit: adder_lane.get(q_bit))
                own = {sink: levels for sink, levels in reached.items() if adder_lane[sink] == lane}
                if not own:
                    problems.append(f"{starts[bit]} reaches no register of the lane {lane} adder"
                                    f" within {DEPTH_LIMIT} registers")
                for sink, levels in own.items():
                    depths |= levels
                    for level in levels:
                        between.update(path_registers(graph, parent, sink, level))
            results.append(("partial sum", tile, lane, depths, between))

        # broadcast: launch register to each tile's input register
        depths = defaultdict(set)
        between = defaultdict(set)
        covered = set()
        for bit in launch:
            reached, parent = walk(graph, bit, lambda q_bit: tile_inputs.get(q_bit))
            for sink, levels in reached.items():
                tile = tile_inputs[sink]
                covered.add(sink)
                depths[tile] |= levels
                for level in levels:
                    between[tile].update(path_registers(graph, parent, sink, level))
        for tile in range(TILES):
            missing = sum(1 for bit, owner in tile_inputs.items() if owner == tile and bit not in covered)
            if missing:
                problems.append(f"{missing} broadcast input register bits of tile {tile} lane {lane} are not"
                                f" reached from the launch register within {DEPTH_LIMIT} registers")
            results.append(("broadcast", tile, lane, depths[tile], between[tile]))
    return results, problems


def summarize(names):
    groups = defaultdict(int)
    for name in names:
        groups[re.sub(r"\[\d+\]$", "", name)] += 1
    return ", ".join(f"{group} ({count})" for group, count in sorted(groups.items())) or "-"


def main():
    parser = argparse.ArgumentParser(description="Count the registers on every tile's partial-sum and broadcast paths.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--rtl", help="design file (designs/LEVEL.json), elaborated by Yosys")
    source.add_argument("--netlist", action="append", help="structural Verilog, repeatable (the top and the tile)")
    parser.add_argument("--top", default="ipm_top")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty, repeatable")
    parser.add_argument("--work", required=True, help="folder for the elaborated netlist")
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        work = Path(args.work)
        work.mkdir(parents=True, exist_ok=True)
        for path in ([args.rtl] if args.rtl else args.netlist) + args.liberty:
            if not Path(path).is_file():
                raise CheckError(f"{path} is missing")
        cells = read_liberty(args.liberty)
        json_path = work / "flat.json"
        json_path.unlink(missing_ok=True)
        top = elaborate(args, json_path, work / "yosys.log")
        modules = json.loads(json_path.read_text())["modules"]
        if top not in modules:
            raise CheckError(f"the elaborated netlist holds no module {top}")
        graph = Graph(modules[top], cells)
        results, problems = check_paths(graph)
    except (CheckError, NetlistError, OSError, KeyError, json.JSONDecodeError) as error:
        print(f"register_count: {error}", file=sys.stderr)
        return 1

    source = f"RTL of {args.rtl}, elaborated by Yosys" if args.rtl else " ".join(args.netlist)
    lines = [f"design: {source}", "",
             f"{'path':<12} {'tile':>4} {'lane':>4} {'registers':>9}  between",
             f"{'-' * 12} {'-' * 4} {'-' * 4} {'-' * 9}  {'-' * 40}"]
    counts = defaultdict(set)
    for path, tile, lane, depths, between in results:
        count = ",".join(str(depth) for depth in sorted(depths)) or "none"
        lines.append(f"{path:<12} {tile:>4} {lane:>4} {count:>9}  {summarize(between)}")
        counts[(path, lane)].add(count)
        if depths != {EXPECTED[path]}:
            problems.append(f"{path} path of tile {tile} lane {lane} holds {count} registers,"
                            f" not {EXPECTED[path]}")
        inside = [name for name in between if name.startswith("u_tile")]
        if inside:
            problems.append(f"{path} path of tile {tile} lane {lane} has registers inside the tile:"
                            f" {summarize(inside)}")
    for (path, lane), values in sorted(counts.items()):
        if len(values) > 1:
            problems.append(f"the tiles' {path} paths of lane {lane} differ: {', '.join(sorted(values))} registers")
    lines.append("")
    lines.append("registers: between the path's first register and the adder's first stage (partial sum)")
    lines.append("or the tile's broadcast input register (broadcast)")
    lines += [f"FAIL {problem}" for problem in problems] or ["PASS every tile has the same counts, as specified"]
    text = "\n".join(lines) + "\n"
    Path(args.report).write_text(text)
    print(text, end="")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
