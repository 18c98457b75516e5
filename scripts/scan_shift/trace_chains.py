#!/usr/bin/env python3
# ============================================================================
# trace_chains.py
# Scan chains of a stitched netlist, traced port to port
# ============================================================================

import argparse
import json
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Nets, NetlistError, bit_name, read_liberty, read_verilog  # noqa: E402


@dataclass
class Segment:
    """What lies between an output port bit and the input port bit feeding it."""
    source: tuple
    flops: list = field(default_factory=list)
    inverted: int = 0


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.nets = {}
        self.drivers = {}
        self.segments = {}

    def module_nets(self, name):
        if name not in self.nets:
            module = self.modules[name]
            nets = Nets(module)
            drivers = {}
            for port in module.ports:
                if module.directions.get(port) == "input":
                    for bit in module.bits_of(port):
                        drivers.setdefault(nets.find(bit), []).append(("port", port, bit))
            for instance in module.instances:
                for pin, bits in instance.pins.items():
                    if instance.cell in self.modules and len(bits) != len(self.modules[instance.cell].bits_of(pin)):
                        raise NetlistError(f"{name}: pin {pin} of {instance.name} connects {len(bits)} bits"
                                           f" to a port of {len(self.modules[instance.cell].bits_of(pin))}")
                    if self.pin_direction(instance, pin) != "output":
                        continue
                    for position, bit in enumerate(bits):
                        if bit[0] == "net":
                            drivers.setdefault(nets.find(bit), []).append(("pin", instance, pin, position))
            self.nets[name] = nets
            self.drivers[name] = drivers
        return self.nets[name], self.drivers[name]

    def pin_direction(self, instance, pin):
        if instance.cell in self.modules:
            return self.modules[instance.cell].directions.get(pin)
        cell = self.cells.get(instance.cell)
        if cell is None:
            raise NetlistError(f"cell {instance.cell} of {instance.name} is in no Liberty file and no netlist")
        if pin not in cell.directions:
            raise NetlistError(f"{instance.cell} has no pin {pin} (instance {instance.name})")
        return cell.directions[pin]

    def segment(self, module_name, port_bit):
        """Trace back from an output port bit of a module to an input port bit."""
        key = (module_name, port_bit)
        if key in self.segments:
            if self.segments[key] is None:
                raise NetlistError(f"{module_name}: scan path through {bit_name(port_bit)} loops")
            return self.segments[key]
        self.segments[key] = None
        module = self.modules[module_name]
        nets, drivers = self.module_nets(module_name)
        result = Segment(source=None)
        bit = port_bit
        via = bit_name(port_bit)
        seen = set()
        while True:
            root = nets.find(bit)
            if root[0] == "const":
                raise NetlistError(f"{module_name}: scan path at {via} is tied to {bit_name(root)}")
            if root in seen:
                raise NetlistError(f"{module_name}: scan path loops at {bit_name(bit)}")
            seen.add(root)
            found = drivers.get(root, [])
            if len(found) != 1:
                what = "no driver" if not found else f"{len(found)} drivers"
                raise NetlistError(f"{module_name}: net {bit_name(bit)} at {via} on a scan path has {what}")
            driver = found[0]
            if driver[0] == "port":
                result.source = driver[2]
                break
            _, instance, pin, position = driver
            if instance.cell in self.modules:
                sub_port = self.modules[instance.cell].bits_of(pin)[position]
                inner = self.segment(instance.cell, sub_port)
                result.flops.extend(f"{instance.name}.{flop}" for flop in inner.flops)
                result.inverted ^= inner.inverted
                source_port = inner.source[1]
                source_position = self.modules[instance.cell].bits_of(source_port).index(inner.source)
                if source_port not in instance.pins:
                    raise NetlistError(f"{module_name}: input {source_port} of {instance.name} is not connected")
                bit = instance.pins[source_port][source_position]
                via = f"{instance.name}/{bit_name(inner.source)}"
                continue
            cell = self.cells[instance.cell]
            polarity = cell.pass_polarity()
            if polarity is not None:
                result.inverted ^= polarity
                bit = self.single_input(instance, cell, module_name)
                via = f"{instance.name}/{cell.inputs()[0]}"
                continue
            if cell.is_scan_flop() and pin in ("Q", "Q_N"):
                result.flops.append(instance.name)
                result.inverted ^= 1 if pin == "Q_N" else 0
                if "SCD" not in instance.pins or not instance.pins["SCD"]:
                    raise NetlistError(f"{module_name}: scan input of {instance.name} is not connected")
                bit = instance.pins["SCD"][0]
                via = f"{instance.name}/SCD"
                continue
            raise NetlistError(f"{module_name}: scan path runs through {instance.name} ({instance.cell}, pin {pin}),"
                               " which is neither a buffer, an inverter nor a scan flop")
        result.flops.reverse()
        self.segments[key] = result
        return result

    def single_input(self, instance, cell, module_name):
        pin = cell.inputs()[0]
        bits = instance.pins.get(pin)
        if not bits:
            raise NetlistError(f"{module_name}: input {pin} of {instance.name} is not connected")
        return bits[0]

    def flop_census(self, module_name, counted=None):
        """Scan flops and other flops under a module, instances included."""
        counted = {} if counted is None else counted
        if module_name in counted:
            return counted[module_name]
        scan = 0
        plain = []
        for instance in self.modules[module_name].instances:
            if instance.cell in self.modules:
                inner_scan, inner_plain = self.flop_census(instance.cell, counted)
                scan += inner_scan
                plain.extend(f"{instance.name}.{name}" for name in inner_plain)
                continue
            cell = self.cells.get(instance.cell)
            if cell is None:
                raise NetlistError(f"cell {instance.cell} of {instance.name} is in no Liberty file and no netlist")
            if cell.is_scan_flop():
                scan += 1
            elif cell.is_flop():
                plain.append(instance.name)
        counted[module_name] = (scan, plain)
        return counted[module_name]


def port_index(bit):
    return bit[2] if bit[2] is not None else 0


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain of a stitched netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog, repeatable")
    parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty, repeatable")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", type=int, required=True, help="number of chains the level must have")
    parser.add_argument("--max-length", type=int, required=True)
    parser.add_argument("--output", required=True, help="chain description (JSON)")
    args = parser.parse_args()

    try:
        modules = read_verilog(args.netlist)
        cells = read_liberty(args.liberty)
        if args.top not in modules:
            raise NetlistError(f"module {args.top} is in none of {' '.join(args.netlist)}")
        top = modules[args.top]
        for port, direction in ((args.scan_in, "input"), (args.scan_out, "output")):
            if top.directions.get(port) != direction:
                raise NetlistError(f"{args.top} has no {direction} port {port}")
        outputs = top.bits_of(args.scan_out)
        inputs = top.bits_of(args.scan_in)
        if len(outputs) != args.chains or len(inputs) != args.chains:
            raise NetlistError(f"{args.top} has {len(inputs)} scan inputs and {len(outputs)} scan outputs,"
                               f" not {args.chains}")

        design = Design(modules, cells)
        chains = []
        owner = {}
        problems = []
        for out_bit in sorted(outputs, key=port_index):
            index = port_index(out_bit)
            segment = design.segment(args.top, out_bit)
            source = segment.source
            if source[1] != args.scan_in:
                problems.append(f"chain {index} starts at port {bit_name(source)}, not at {args.scan_in}")
                continue
            if port_index(source) != index:
                problems.append(f"chain {index} starts at {bit_name(source)}, not at {args.scan_in}[{index}]")
            if not segment.flops:
                problems.append(f"chain {index} holds no flop")
            if len(segment.flops) > args.max_length:
                problems.append(f"chain {index} holds {len(segment.flops)} flops, more than {args.max_length}")
            for flop in segment.flops:
                if flop in owner:
                    problems.append(f"flop {flop} is on chains {owner[flop]} and {index}")
                owner[flop] = index
            chains.append({
                "index": index,
                "scan_in": bit_name(source),
                "scan_out": bit_name(out_bit),
                "in_bit": port_index(source),
                "out_bit": index,
                "length": len(segment.flops),
                "inverted": segment.inverted,
                "first": segment.flops[0] if segment.flops else None,
                "last": segment.flops[-1] if segment.flops else None,
            })

        scan_flops, plain_flops = design.flop_census(args.top)
        if plain_flops:
            problems.append(f"{len(plain_flops)} flops are not scan flops, such as {', '.join(plain_flops[:5])}")
        if len(owner) != scan_flops:
            problems.append(f"the chains hold {len(owner)} of the {scan_flops} scan flops")
    except NetlistError as error:
        print(f"trace_chains: {error}", file=sys.stderr)
        return 1

    print(f"{'chain':>5} {'scan input':<14} {'scan output':<14} {'flops':>6} {'inverted':>8}")
    for chain in chains:
        print(f"{chain['index']:>5} {chain['scan_in']:<14} {chain['scan_out']:<14} {chain['length']:>6}"
              f" {chain['inverted']:>8}")
    print(f"scan flops {scan_flops}, on chains {len(owner)}")

    if problems:
        for problem in problems:
            print(f"trace_chains: {problem}", file=sys.stderr)
        return 1

    description = {"top": args.top, "scan_in": args.scan_in, "scan_out": args.scan_out,
                   "ports": {name: {"direction": top.directions[name], "width": len(top.bits_of(name)),
                                    "range": top.ranges.get(name)} for name in top.ports},
                   "chains": chains}
    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(json.dumps(description, indent=1) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
