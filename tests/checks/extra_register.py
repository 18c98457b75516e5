#!/usr/bin/env python3
# ============================================================================
# extra_register.py
# Design copy with one more register on a partial-sum path
# ============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

NETWORK = "rtl/ipm_rbn.sv"


def netlist_copy(args):
    """A flop between one partial-sum pin of the tile and the net it drove."""
    text = Path(args.netlist).read_text()
    instance = re.compile(rf"\bipm_tile\s+\\?u_tile{args.tile}\s*\(")
    found = list(instance.finditer(text))
    if len(found) != 1:
        print(f"extra_register: instance u_tile{args.tile} found {len(found)} times in {args.netlist}", file=sys.stderr)
        return 1
    end = text.index(";", found[0].end())
    connection = re.compile(r"\.ps_data\s*\(\s*\{\s*(\\\S+\s|[A-Za-z_][\w$]*(\[\d+\])?)")
    match = connection.search(text, found[0].end(), end)
    if not match:
        print(f"extra_register: ps_data of u_tile{args.tile} is not a concatenation of nets", file=sys.stderr)
        return 1
    net = match.group(1).strip()
    module_end = text.index("endmodule", end)
    stage = ("  wire extra_stage_d;\n"
             f"  sky130_fd_sc_hd__dfxtp_1 extra_stage (.CLK(clk), .D(extra_stage_d), .Q({net} ));\n")
    text = (text[:match.start(1)] + "extra_stage_d " + text[match.end(1):module_end] + stage
            + text[module_end:])
    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / Path(args.netlist).name).write_text(text)
    print(f"{output / Path(args.netlist).name}: {net} of u_tile{args.tile} passes one more register")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Copy the design with an extra capture stage for one tile.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--design", help="design file of the top, for an RTL copy")
    source.add_argument("--netlist", help="synthesized top, for a netlist copy")
    parser.add_argument("--tile", type=int, required=True)
    parser.add_argument("--output", required=True, help="folder for the copy")
    args = parser.parse_args()

    if args.netlist:
        return netlist_copy(args)
    design = json.loads(Path(args.design).read_text())
    if NETWORK not in design["files"]:
        print(f"extra_register: {NETWORK} is not among the design's files", file=sys.stderr)
        return 1
    text = Path(NETWORK).read_text()

    declaration = re.compile(r"^(\s*)logic\s.*\bbc_q;[ \t]*\n", re.MULTILINE)
    capture = re.compile(r"^(\s*)capture_data\s*<=\s*ps_data;[ \t]*\n", re.MULTILINE)
    if len(declaration.findall(text)) != 1 or len(capture.findall(text)) != 1:
        print(f"extra_register: the bc_q declaration or the capture of ps_data is not found once in {NETWORK}",
              file=sys.stderr)
        return 1
    text = declaration.sub(lambda match: match.group(0) + f"{match.group(1)}logic [LANES*32-1:0] extra_stage;\n",
                           text)
    text = capture.sub(lambda match: match.group(0)
                       + f"{match.group(1)}extra_stage <= ps_data[{args.tile}];\n"
                       + f"{match.group(1)}capture_data[{args.tile}] <= extra_stage;\n", text)

    output = Path(args.output)
    output.mkdir(parents=True, exist_ok=True)
    copy = output / Path(NETWORK).name
    copy.write_text(text)
    design["files"] = [str(copy) if path == NETWORK else path for path in design["files"]]
    (output / "ipm_top.json").write_text(json.dumps(design, indent=1) + "\n")
    print(f"{copy}: tile {args.tile} partial sums pass one more register before the capture")
    return 0


if __name__ == "__main__":
    sys.exit(main())
