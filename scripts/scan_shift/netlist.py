# ============================================================================
# netlist.py
# Structural Verilog and Liberty readers for netlist checks
# ============================================================================

import re
from dataclasses import dataclass, field


class NetlistError(Exception):
    pass


# ---------------------------------------------------------------- bits
# A bit is ("net", name, index) with index None for a scalar, or
# ("const", value) for a literal bit.
def bit_name(bit):
    if bit[0] == "const":
        return f"1'b{bit[1]}"
    name, index = bit[1], bit[2]
    return name if index is None else f"{name}[{index}]"


# ---------------------------------------------------------------- Verilog
TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<line_comment>//[^\n]*)
  | (?P<block_comment>/\*.*?\*/)
  | (?P<attribute>\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<directive>`[^\n]*)
  | (?P<symbol>[()\[\]{},;:.=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text, path):
    tokens = []
    position = 0
    line = 1
    while position < len(text):
        match = TOKEN.match(text, position)
        if match is None:
            raise NetlistError(f"{path}:{line}: cannot read {text[position:position + 30]!r}")
        kind = match.lastgroup
        value = match.group()
        if kind == "escaped":
            tokens.append(("name", value[1:], line))
        elif kind in ("number", "name", "symbol"):
            tokens.append((kind, value, line))
        line += value.count("\n")
        position = match.end()
    return tokens


def literal_bits(text):
    if "'" not in text:
        value = int(text)
        return [("const", str((value >> shift) & 1)) for shift in range(31, -1, -1)]
    width_text, rest = text.split("'", 1)
    rest = rest.lstrip("sS")
    base = {"b": 1, "o": 3, "h": 4, "d": 0}[rest[0].lower()]
    digits = rest[1:].replace("_", "").lower()
    if base == 0:
        value = int(digits)
        width = int(width_text) if width_text else 32
        return [("const", str((value >> shift) & 1)) for shift in range(width - 1, -1, -1)]
    bits = []
    for digit in digits:
        if digit in "xz?":
            bits.extend([("const", "x" if digit == "x" else "z")] * base)
        else:
            value = int(digit, 16)
            bits.extend(("const", str((value >> shift) & 1)) for shift in range(base - 1, -1, -1))
    width = int(width_text) if width_text else len(bits)
    if len(bits) < width:
        bits = [("const", "0")] * (width - len(bits)) + bits
    return bits[len(bits) - width:]


@dataclass
class Instance:
    cell: str
    name: str
    pins: dict


@dataclass
class Module:
    name: str
    path: str
    ports: list = field(default_factory=list)
    directions: dict = field(default_factory=dict)
    ranges: dict = field(default_factory=dict)
    instances: list = field(default_factory=list)
    assigns: list = field(default_factory=list)

    def bits_of(self, name):
        span = self.ranges.get(name)
        if span is None:
            return [("net", name, None)]
        msb, lsb = span
        step = -1 if msb >= lsb else 1
        return [("net", name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, tokens, path):
        self.tokens = tokens
        self.path = path
        self.position = 0

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else ("end", "", -1)

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            raise NetlistError(f"{self.path}: unexpected end of file")
        if expected is not None and token[1] != expected:
            raise NetlistError(f"{self.path}:{token[2]}: expected {expected!r}, found {token[1]!r}")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def modules(self):
        found = []
        while self.peek()[0] != "end":
            token = self.take()
            if token[0] == "name" and token[1] == "module":
                found.append(self.module())
        return found

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module, kind):
        span = None
        while self.peek()[1] in ("wire", "reg", "logic", "signed", "tri"):
            self.take()
        if self.peek()[1] == "[":
            span = self.range()
        while True:
            name = self.take()[1]
            if span is not None:
                module.ranges[name] = span
            if kind in ("input", "output", "inout"):
                module.directions[name] = kind
                if name not in module.ports:
                    module.ports.append(name)
            if self.peek()[1] == "=":
                raise NetlistError(f"{self.path}:{self.peek()[2]}: net declaration with an assignment")
            separator = self.take()[1]
            if separator == ";" or separator == ")":
                return separator
            if separator != ",":
                raise NetlistError(f"{self.path}: unexpected {separator!r} in a declaration")
            if self.peek()[1] in ("input", "output", "inout"):
                return ","

    def module(self):
        name_token = self.take()
        module = Module(name_token[1], self.path)
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{name_token[2]}: parameterized module {name_token[1]}")
        if self.peek()[1] == "(":
            self.take("(")
            if self.peek()[1] == ")":
                self.take(")")
            else:
                while True:
                    token = self.peek()
                    if token[1] in ("input", "output", "inout"):
                        self.take()
                        if self.declaration(module, token[1]) == ")":
                            break
                        continue
                    module.ports.append(self.take()[1])
                    separator = self.take()[1]
                    if separator == ")":
                        break
            self.take(";")
        else:
            self.take(";")
        while True:
            token = self.take()
            word = token[1]
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.declaration(module, word)
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right, token[2]))
            elif word in ("specify", "initial", "always", "function", "task", "generate", "parameter", "localparam"):
                raise NetlistError(f"{self.path}:{token[2]}: {word} in a structural netlist")
            elif token[0] == "name":
                module.instances.append(self.instance(module, word, token[2]))
            elif word == ";":
                continue
            else:
                raise NetlistError(f"{self.path}:{token[2]}: unexpected {word!r} in module {module.name}")

    def instance(self, module, cell, line):
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}:{line}: parameterized instance of {cell}")
        name = self.take()[1]
        self.take("(")
        pins = {}
        if self.peek()[1] != ")":
            while True:
                if self.peek()[1] != ".":
                    raise NetlistError(f"{self.path}:{line}: instance {name} connects pins by order")
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                pins[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                self.take(")")
                if self.take()[1] == ")":
                    break
        else:
            self.take(")")
        self.take(";")
        return Instance(cell, name, pins)

    def expression(self, module):
        token = self.take()
        if token[1] == "{":
            if self.peek()[0] == "number" and self.peek(1)[1] == "{":
                count = int(self.take()[1])
                self.take("{")
                inner = self.expression(module)
                self.take("}")
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()[1]
                if separator == "}":
                    return bits
                if separator != ",":
                    raise NetlistError(f"{self.path}:{token[2]}: unexpected {separator!r} in a concatenation")
        if token[0] == "number":
            return literal_bits(token[1])
        if token[0] != "name":
            raise NetlistError(f"{self.path}:{token[2]}: unexpected {token[1]!r} in an expression")
        name = token[1]
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [("net", name, index) for index in range(msb, lsb + step, step)]
            self.take("]")
            return [("net", name, msb)]
        return module.bits_of(name)


def read_verilog(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read netlist {path}: {error}")
        for module in Parser(tokenize(text, path), path).modules():
            if module.name in modules:
                raise NetlistError(f"module {module.name} is defined in {modules[module.name].path} and {path}")
            modules[module.name] = module
    if not modules:
        raise NetlistError(f"no module in {' '.join(paths)}")
    return modules


# ---------------------------------------------------------------- Liberty
@dataclass
class Cell:
    name: str
    directions: dict = field(default_factory=dict)
    functions: dict = field(default_factory=dict)
    sequential: bool = False
    clock_gate: bool = False

    def outputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.directions.items() if direction == "input"]

    def is_scan_flop(self):
        return self.sequential and not self.clock_gate and "SCD" in self.directions and "SCE" in self.directions

    def is_flop(self):
        return self.sequential and not self.clock_gate

    def pass_polarity(self):
        # 0 for a buffer, 1 for an inverter, None for anything else
        inputs = self.inputs()
        outputs = self.outputs()
        if self.sequential or len(inputs) != 1 or len(outputs) != 1:
            return None
        function = self.functions.get(outputs[0], "").replace(" ", "")
        inverted = 0
        while True:
            if function.startswith("(") and function.endswith(")"):
                function = function[1:-1]
            elif function.startswith("!"):
                function = function[1:]
                inverted ^= 1
            elif function.endswith("'"):
                function = function[:-1]
                inverted ^= 1
            else:
                break
        return inverted if function == inputs[0] else None


GROUP = re.compile(r"^\s*(\w+)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")


def read_liberty(paths, cells=None):
    cells = {} if cells is None else cells
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise NetlistError(f"cannot read Liberty {path}: {error}")
        stack = []
        cell = None
        pin_names = []
        found = 0
        with handle:
            for line in handle:
                group = GROUP.match(line)
                if group:
                    kind, argument = group.group(1), group.group(2).replace('"', "").strip()
                    stack.append(kind)
                    if kind == "cell":
                        cell = Cell(argument)
                        cells[argument] = cell
                        found += 1
                    elif kind in ("pin", "bus", "bundle") and cell is not None and stack[-2] == "cell":
                        pin_names = [name.strip() for name in argument.split(",")]
                    elif kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank") and cell is not None:
                        cell.sequential = True
                    elif kind == "clock_gating_integrated_cell" and cell is not None:
                        cell.clock_gate = True
                    line = line[group.end():]
                attribute = ATTRIBUTE.match(line)
                if attribute and cell is not None and stack and stack[-1] in ("pin", "bus", "bundle"):
                    key, value = attribute.group(1), attribute.group(2).strip('"')
                    for pin in pin_names:
                        if key == "direction":
                            cell.directions[pin] = value
                        elif key == "function":
                            cell.functions[pin] = value
                elif attribute and cell is not None and attribute.group(1) == "clock_gating_integrated_cell":
                    cell.clock_gate = True
                stack.extend(["other"] * line.count("{"))
                for _ in range(line.count("}")):
                    if stack and stack.pop() == "cell":
                        cell = None
        if found == 0:
            raise NetlistError(f"no cell in Liberty {path}")
    return cells


# ---------------------------------------------------------------- connectivity
class Nets:
    """Bits of one module joined by its assign statements."""

    def __init__(self, module):
        self.parent = {}
        for left, right, line in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.path}:{line}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.join(target, source)

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(bit, bit) != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if first[0] == "const":
            first, second = second, first
        self.parent[first] = second
