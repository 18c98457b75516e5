#!/usr/bin/env python3
# ============================================================================
# ungate.py
# Clock gates of one RTL file turned into load enables
# ============================================================================

# A latch-based gate passes the clock edge exactly when its enable, taken
# while the clock was low, is set. With scan_en held low, a flop on the gated
# clock is therefore a flop on the clock that loads only when
# en | ~rst_n holds before the edge. Written that way, both designs of a proof
# run on one clock and the prover needs no latch or clock model.

import argparse
import re
import sys

GATE = re.compile(
    r"ipm_clock_gate\s+(\w+)\s*\(\s*"
    r"\.clk\s*\((?P<clk>[^()]*)\)\s*,\s*"
    r"\.en\s*\((?P<en>(?:[^()]|\([^()]*\))*)\)\s*,\s*"
    r"\.scan_en\s*\((?P<scan_en>[^()]*)\)\s*,\s*"
    r"\.rst_n\s*\((?P<rst_n>[^()]*)\)\s*,\s*"
    r"\.gclk\s*\((?P<gclk>[^()]*)\)\s*"
    r"\)\s*;",
    re.S)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--gates", type=int, required=True, help="gates expected in the file")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()

    gates = list(GATE.finditer(text))
    if len(gates) != args.gates or text.count("ipm_clock_gate") != args.gates:
        sys.exit(f"ungate.py: {len(gates)} gates parsed and {text.count('ipm_clock_gate')} named "
                 f"in {args.source}, {args.gates} expected")

    for gate in reversed(gates):
        text = text[:gate.start()] + text[gate.end():]

    for gate in gates:
        gclk = gate.group("gclk").strip()
        clk = gate.group("clk").strip()
        condition = f"(({gate.group('en').strip()}) || !({gate.group('rst_n').strip()}))"
        edge = re.compile(r"@\(\s*posedge\s+" + re.escape(gclk) + r"\s*\)")
        uses = edge.findall(text)
        if len(uses) != 1:
            sys.exit(f"ungate.py: {gclk} clocks {len(uses)} plain always_ff blocks in {args.source}, not one")
        if re.search(r"posedge\s+" + re.escape(gclk) + r"\s+or\b", text):
            sys.exit(f"ungate.py: {gclk} clocks a block with an asynchronous reset")
        text = edge.sub(f"@(posedge {clk}) if {condition}", text)

    with open(args.output, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    main()
