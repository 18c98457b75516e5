# ============================================================================
# macro_views.py
# Run-time macro views for the top's layout
# ============================================================================

import argparse
import os
import re
import sys

# The SRAM and tile abstracts leave input pins without a gate area, so the
# antenna repair would not see the wire that reaches them. Each such pin
# gets this area, as for a small gate.
GATE_AREA = 0.06

# The tile's abstract gives each pin's gate area on the layer where the
# tile's own wire reaches the gate (met4), and the repair then judges the
# top's met2 and met3 on that pin without it. Sign-off counts the gate on
# every layer: a met3 route to u_tile2/scan_in[1] passed the flow and read
# a side-area ratio of 618 against 400 there (trial top-trunk-4). The copy
# gives the gate area for every layer.
LAYER_GATE_AREA = re.compile(r"^(\s*ANTENNAGATEAREA\s+\S+)\s+LAYER\s+\S+\s*;")

# The SRAM's Liberty limits its address and mask pins to 0.04 ns of slew,
# the end of its tables, which no cell of the library meets at ss and which
# stops design repair. The copy holds every input pin, the clocks included,
# to the slew that a buf_4 or clkbuf_4 placed beside the pin reaches at ss
# (physical chapter, section 9.13), and leaves the outputs on the SRAM
# library's default limit.
SRAM_PIN_SLEW = "0.04"
SRAM_INPUT_SLEW = "0.15"
DEFAULT_SLEW = re.compile(r"^\s*default_max_transition\s*:\s*([0-9.]+)\s*;", re.M)

# The timer applies default_max_transition to output pins only, so the data,
# select, write and clock inputs, which carry no limit of their own, would
# be held only to the driving cell's 1.5 ns. Each input pin or bus without
# a limit gets the input limit in the copy.
PIN_GROUP = re.compile(r"^(\s*)(pin|bus)\s*\(\s*([A-Za-z0-9_\[\]:]+)\s*\)\s*\{")


def fail(message):
    print(f"macro_views: {message}", file=sys.stderr)
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")


def write(path, text):
    with open(path + ".partial", "w") as handle:
        handle.write(text)
    os.replace(path + ".partial", path)


# ---------------------------------------------------------------- LEF
def lef_with_gate_area(text):
    lines = []
    pin = None
    inputs = 0
    added = 0
    for line in text.splitlines(keepends=True):
        words = line.split()
        if len(words) == 2 and words[0] == "PIN":
            pin = {"name": words[1], "input": None, "area": False}
        elif pin and words[:2] == ["END", pin["name"]]:
            if pin["input"] is None:
                fail(f"pin {pin['name']} has no DIRECTION")
            pin = None
        elif pin and words[:1] == ["DIRECTION"]:
            pin["input"] = words[1] == "INPUT"
            inputs += pin["input"]
        elif pin and words[:1] == ["ANTENNAGATEAREA"]:
            if pin["area"]:
                fail(f"pin {pin['name']} has more than one gate area")
            line = LAYER_GATE_AREA.sub(r"\1 ;", line)
            pin["area"] = True
        elif pin and words[:1] == ["PORT"] and pin["input"] and not pin["area"]:
            indent = line[: len(line) - len(line.lstrip())]
            lines.append(f"{indent}ANTENNAGATEAREA {GATE_AREA:.2f} ;\n")
            pin["area"] = True
            added += 1
        lines.append(line)
    if inputs == 0:
        fail("no input pins found")
    return "".join(lines), added, inputs


# ---------------------------------------------------------------- Liberty
def liberty_with_input_slew(text):
    if not DEFAULT_SLEW.search(text):
        fail("no default_max_transition found")
    limit = SRAM_INPUT_SLEW
    pattern = re.compile(rf"^(\s*max_transition\s*:\s*){re.escape(SRAM_PIN_SLEW)}(\s*;)", re.M)
    edited, replaced = pattern.subn(rf"\g<1>{limit}\g<2>", text)
    if replaced == 0:
        fail(f"no pin limit of {SRAM_PIN_SLEW} ns found")
    edited, added = inputs_with_limit(edited, limit)
    return edited, replaced + added, limit


# A pin or bus directly inside the cell is an input without a limit when its
# own attributes, ahead of any nested group, give direction input and no
# max_transition. The limit goes after its direction line.
def inputs_with_limit(text, limit):
    lines = text.splitlines(keepends=True)
    output = []
    added = 0
    depth = 0
    pin = None
    for line in lines:
        if pin is not None and (line.count("{") or line.count("}")):
            if pin["input"] and not pin["limited"]:
                output.insert(pin["after"], f"{pin['indent']}max_transition : {limit};\n")
                added += 1
            pin = None
        output.append(line)
        if pin is not None:
            if re.match(r"^\s*direction\s*:\s*input\s*;", line):
                pin["input"] = True
                pin["after"] = len(output)
                pin["indent"] = line[: len(line) - len(line.lstrip())]
            elif re.match(r"^\s*max_transition\s*:", line):
                pin["limited"] = True
        elif depth == 2 and PIN_GROUP.match(line):
            pin = {"input": False, "limited": False}
        depth += line.count("{") - line.count("}")
    if added == 0:
        fail("no input pin without a slew limit found")
    return "".join(output), added


def main():
    parser = argparse.ArgumentParser(description="run-time copies of macro views")
    parser.add_argument("kind", choices=("lef", "liberty"))
    parser.add_argument("source")
    parser.add_argument("output")
    arguments = parser.parse_args()

    text = read(arguments.source)
    note = f"generated by flow/ipm_top/macro_views.py from {arguments.source}"
    if arguments.kind == "lef":
        edited, added, inputs = lef_with_gate_area(text)
        write(arguments.output, f"# {note}\n{edited}")
        print(f"macro_views: {arguments.output}: gate area added to {added} of {inputs} input pins")
    else:
        edited, replaced, limit = liberty_with_input_slew(text)
        write(arguments.output, f"/* {note} */\n{edited}")
        print(f"macro_views: {arguments.output}: {replaced} pin slew limits set to {limit} ns")


if __name__ == "__main__":
    main()
