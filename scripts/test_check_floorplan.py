#!/usr/bin/env python3
# ============================================================================
# test_check_floorplan.py
# Floorplan check against deliberately broken DEFs
# ============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

CHECK = Path(__file__).with_name("check_floorplan.py")


def run_check(def_file, check_args):
    result = subprocess.run([sys.executable, str(CHECK), str(def_file), *check_args],
                            capture_output=True, text=True, timeout=600)
    verdicts = {}
    for line in result.stdout.splitlines():
        match = re.match(r"^(\S.*?)\s{2,}(PASS|FAIL|N/A)\s", line)
        if match:
            verdicts[match.group(1)] = match.group(2)
    return result.returncode, verdicts, result.stdout


def sram_line(text, key):
    """The COMPONENTS line of one SRAM macro."""
    for match in re.finditer(r"^\s*- (\S+) (sky130_sram_\S+) .*?;\s*$", text, re.M):
        if f"u_ram_{key}" in match.group(1):
            return match
    sys.exit(f"no SRAM macro u_ram_{key} in the DEF")


# ---------------------------------------------------------------- mutations
def rotate_sram(text):
    """The first lower-row SRAM turned upright."""
    line = sram_line(text, "ctg0")
    return text.replace(line.group(0), line.group(0).replace(") FS ;", ") N ;"), 1)


def swap_clock_pin(text):
    """clk and ld_valid exchange places."""
    pins = {}
    for name in ("clk", "ld_valid"):
        match = re.search(rf"^\s*- {re.escape(name)} \+ NET .*?;", text, re.M | re.S)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(0))
        pins[name] = (match, placed)
    out = text
    for name, other in (("clk", "ld_valid"), ("ld_valid", "clk")):
        match, placed = pins[name]
        _, moved = pins[other]
        block = match.group(0)
        new = block.replace(placed.group(0), placed.group(0).replace(
            f"( {placed.group(1)} ", f"( {moved.group(1)} "))
        out = out.replace(block, new, 1)
    return out


def sram_in_centre(text):
    """ctg1 slid west into the centre channel."""
    line = sram_line(text, "ctg1")
    placed = re.search(r"\( (-?\d+) (-?\d+) \)", line.group(0))
    shifted = line.group(0).replace(placed.group(0),
                                    f"( {int(placed.group(1)) - 100000} {placed.group(2)} )")
    return text.replace(line.group(0), shifted, 1)


def truncated(text):
    """The file cut off halfway through the nets."""
    return text[: text.index("\nNETS ") + 2000]


CASES = [
    ("rotated SRAM", rotate_sram, "macro orientation", 1),
    ("clock pin moved", swap_clock_pin, "clock pin", 1),
    ("SRAM in the centre channel", sram_in_centre, "keep-out", 1),
    ("truncated DEF", truncated, None, 2),
]


# ---------------------------------------------------------------- main
def main():
    parser = argparse.ArgumentParser(description="Break a good top-level DEF and expect the check to fail.")
    parser.add_argument("def_file", metavar="DEF", type=Path)
    parser.add_argument("--work", type=Path, required=True, help="folder for the broken copies")
    parser.epilog = "Options after -- go to the check itself."
    argv = sys.argv[1:]
    split = argv.index("--") if "--" in argv else len(argv)
    args = parser.parse_args(argv[:split])
    check_args = argv[split + 1:]
    args.work.mkdir(parents=True, exist_ok=True)
    text = args.def_file.read_text()

    _, base, output = run_check(args.def_file, check_args)
    failures = 0
    for name, mutate, item, code in CASES:
        if item is not None and base.get(item) != "PASS":
            print(f"{name:<28} FAIL  '{item}' does not pass on the unbroken DEF, so the test proves nothing")
            failures += 1
            continue
        broken = args.work / (re.sub(r"\W+", "_", name) + ".def")
        broken.write_text(mutate(text))
        returncode, verdicts, output = run_check(broken, check_args)
        caught = returncode == code and (item is None or verdicts.get(item) == "FAIL")
        seen = f"exit {returncode}" + (f", '{item}' {verdicts.get(item, 'missing')}" if item else "")
        print(f"{name:<28} {'PASS' if caught else 'FAIL'}  expected exit {code}, saw {seen}")
        failures += not caught
    print(f"CHECK_FLOORPLAN TEST {'FAIL' if failures else 'PASS'} ({failures} failed)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
