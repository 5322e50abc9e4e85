#!/usr/bin/env python3
# ============================================================================
# check_gated_flops.py : share of flops clocked through ICG cells
# ============================================================================

import argparse
import glob
import os
import re
import sys
from collections import Counter

TARGET_PCT = 90

FLOP_CELL = re.compile(r"^(DFF|DFH|SDF|ASYNC_DFF)\w*_ASAP7_75t_\w+$")
GATE_CELL = re.compile(r"^ICG\w*_ASAP7_75t_\w+$")
BUFFER_CELL = re.compile(r"^(BUF|HB|INV|CKINVDC)\w*_ASAP7_75t_\w+$")
DATA_PIN = re.compile(r"^D\d*$")

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{}:;,.=\#])
""", re.VERBOSE | re.DOTALL)

DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


class NetlistError(Exception):
    pass


# ============================================================================
# Cell library
# ============================================================================

def read_lef_pins(paths):
    """Pin directions of every LEF macro, by pin name without its bus index."""
    cells = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    cells[macro] = {}
                elif macro and words[0] == "PIN":
                    pin = words[1].split("[")[0]
                elif macro and pin and words[0] == "DIRECTION":
                    cells[macro].setdefault(pin, []).append(words[1])
                elif macro and words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None
    return cells


# ============================================================================
# Netlist reader
# ============================================================================

def tokenize(text):
    tokens = []
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            break
        position = match.end()
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        value = match.group()
        if kind == "escaped":
            kind, value = "name", value[1:]
        tokens.append((kind, value, match.start()))
    if position != len(text):
        line = text.count("\n", 0, position) + 1
        snippet = text[position:position + 40].partition("\n")[0]
        raise NetlistError(f"line {line}: cannot read '{snippet}'")
    return tokens


class Parser:
    def __init__(self, text):
        self.text = text
        self.tokens = tokenize(text)
        self.index = 0

    def fail(self, message):
        offset = self.tokens[min(self.index, len(self.tokens) - 1)][2]
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"line {line}: {message}")

    def peek(self):
        return self.tokens[self.index][1] if self.index < len(self.tokens) else None

    def take(self, expected=None):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if expected is not None and value != expected:
            self.fail(f"expected '{expected}', found '{value}'")
        self.index += 1
        return value

    def take_name(self):
        if self.index >= len(self.tokens):
            self.fail("unexpected end of file")
        kind, value, _ = self.tokens[self.index]
        if kind != "name":
            self.fail(f"expected a name, found '{value}'")
        self.index += 1
        return value

    def take_int(self):
        value = self.take()
        if not value.isdigit():
            self.fail(f"expected a number, found '{value}'")
        return int(value)

    def declared_range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        msb = self.take_int()
        self.take(":")
        lsb = self.take_int()
        self.take("]")
        return (msb, lsb)

    def modules(self):
        modules = {}
        while self.index < len(self.tokens):
            self.take("module")
            module = Module(self.take_name())
            self.header(module)
            while self.peek() != "endmodule":
                self.statement(module)
            self.take("endmodule")
            modules[module.name] = module
        return modules

    def header(self, module):
        if self.peek() == "#":
            self.fail("module parameters are not expected in a netlist")
        if self.peek() == "(":
            self.take("(")
            direction = None
            while self.peek() != ")":
                if self.peek() in ("input", "output", "inout"):
                    direction = self.take()
                    if self.peek() == "wire":
                        self.take()
                    width = self.declared_range()
                    name = self.take_name()
                    module.declare(name, width, direction)
                else:
                    name = self.take_name()
                    if direction:
                        module.declare(name, None, direction)
                    elif name not in module.ports:
                        module.ports.append(name)
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
        self.take(";")

    def statement(self, module):
        word = self.peek()
        if word in DECLARATIONS:
            self.take()
            if self.peek() == "wire":
                self.take()
            width = self.declared_range()
            while True:
                name = self.take_name()
                module.declare(name, width, word)
                if self.peek() == "=":
                    self.fail("net declaration assignments are not read")
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        elif word == "assign":
            self.take()
            while True:
                target = self.expression()
                self.take("=")
                source = self.expression()
                module.assigns.append((target, source))
                if self.peek() != ",":
                    break
                self.take(",")
            self.take(";")
        else:
            self.instance(module)

    def instance(self, module):
        cell = self.take_name()
        if self.peek() == "#":
            self.take("#")
            self.skip_group()
        name = self.take_name()
        if self.peek() == "[":
            self.fail(f"instance array {name} is not read")
        self.take("(")
        pins = {}
        while self.peek() != ")":
            if self.peek() != ".":
                self.fail(f"instance {name}: connections by position are not read")
            self.take(".")
            pin = self.take_name()
            self.take("(")
            pins[pin] = self.expression() if self.peek() != ")" else None
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    def skip_group(self):
        self.take("(")
        depth = 1
        while depth:
            value = self.take()
            depth += {"(": 1, ")": -1}.get(value, 0)

    def expression(self):
        """An expression as a list of parts, most significant first."""
        if self.peek() == "{":
            self.take("{")
            if self.tokens[self.index][0] == "number" and self.tokens[self.index + 1][1] == "{":
                count = self.take_int()
                inner = self.expression()
                self.take("}")
                return [("repeat", count, inner)]
            parts = []
            while True:
                parts.extend(self.expression())
                if self.peek() != ",":
                    break
                self.take(",")
            self.take("}")
            return parts
        kind = self.tokens[self.index][0] if self.index < len(self.tokens) else None
        if kind == "number":
            return [("constant", self.take())]
        name = self.take_name()
        if self.peek() == "[":
            self.take("[")
            msb = self.take_int()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.take_int()
            self.take("]")
            return [("slice", name, msb, lsb)]
        return [("net", name)]


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.assigns = []
        self.instances = []

    def declare(self, name, width, kind):
        if kind in ("input", "output", "inout"):
            self.directions[name] = kind
            if name not in self.ports:
                self.ports.append(name)
        if width is not None or name not in self.widths:
            self.widths[name] = width
        if kind in ("supply0", "supply1"):
            self.assigns.append(([("net", name)], [("constant", "1'b" + kind[-1])]))

    def bits(self, name):
        width = self.widths.get(name)
        if width is None:
            return [name]
        msb, lsb = width
        step = -1 if msb >= lsb else 1
        return [vector_bit(name, index) for index in range(msb, lsb + step, step)]

    def expand(self, parts):
        bits = []
        for part in parts:
            if part[0] == "net":
                bits.extend(self.bits(part[1]))
            elif part[0] == "slice":
                _, name, msb, lsb = part
                if self.widths.get(name) is None:
                    raise NetlistError(f"module {self.name}: {name} is not a vector")
                step = -1 if msb >= lsb else 1
                bits.extend(vector_bit(name, index) for index in range(msb, lsb + step, step))
            elif part[0] == "repeat":
                bits.extend(self.expand(part[2]) * part[1])
            else:
                bits.extend(constant_bits(part[1]))
        return bits


def vector_bit(name, index):
    # The separator keeps bit 3 of vector "a" apart from an escaped scalar "a[3]"
    return f"{name}\x01{index}"


def constant_bits(text):
    if "'" not in text:
        value = bin(int(text))[2:].zfill(32)
        return ["'" + bit for bit in value]
    size, _, rest = text.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "").lower()
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        value = bin(int(digits))[2:]
    else:
        value = ""
        for digit in digits:
            if digit in "xz?":
                value += ("z" if digit == "?" else digit) * per_digit
            else:
                value += bin(int(digit, 16))[2:].zfill(per_digit)
    width = int(size) if size else len(value)
    value = value[-width:].rjust(width, value[0] if value[0] in "xz" else "0")
    return ["'" + bit for bit in value]


def is_constant(bit):
    return bit.startswith("'")


def display(bit):
    if "\x01" in bit:
        name, index = bit.split("\x01")
        return f"{name}[{index}]"
    return bit


# ============================================================================
# Flat connectivity
# ============================================================================

class Design:
    def __init__(self, modules, top, library):
        self.modules = modules
        self.library = library
        self.parent = {}
        self.cells = []
        self.drivers = {}
        top_module = modules[top]
        self.top = top_module
        self.elaborate(top_module, "", {})
        for port in top_module.ports:
            if top_module.directions.get(port) in ("input", "inout"):
                for bit in top_module.bits(port):
                    self.drivers.setdefault(self.find(bit), []).append(("port", display(bit), None))
        for cell, name, pins in self.cells:
            directions = library[cell]
            for pin, bits in pins.items():
                if "OUTPUT" in directions.get(pin, []):
                    for bit in bits:
                        self.drivers.setdefault(self.find(bit), []).append((cell, name, pins))

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if is_constant(first):
            first, second = second, first
        if is_constant(first):
            return
        self.parent[first] = second

    def elaborate(self, module, prefix, binding):
        def place(bit):
            return bit if is_constant(bit) else binding.get(bit, prefix + bit)

        for target, source in module.assigns:
            targets, sources = module.expand(target), module.expand(source)
            if len(sources) < len(targets):
                sources = ["'0"] * (len(targets) - len(sources)) + sources
            for left, right in zip(targets, sources[-len(targets):]):
                self.join(place(left), place(right))

        for cell, name, pins in module.instances:
            path = prefix + name
            if cell in self.modules:
                child = self.modules[cell]
                child_binding = {}
                for pin, parts in pins.items():
                    if pin not in child.directions:
                        raise NetlistError(f"{path}: {cell} has no port {pin}")
                    if parts is None:
                        continue
                    outer = [place(bit) for bit in module.expand(parts)]
                    inner = child.bits(pin)
                    if len(outer) != len(inner):
                        raise NetlistError(f"{path}: port {pin} has {len(inner)} bits, connected to {len(outer)}")
                    child_binding.update(zip(inner, outer))
                self.elaborate(child, path + "/", child_binding)
            elif cell in self.library:
                connections = {}
                for pin, parts in pins.items():
                    if pin not in self.library[cell]:
                        raise NetlistError(f"{path}: {cell} has no pin {pin}")
                    connections[pin] = [] if parts is None else [place(bit) for bit in module.expand(parts)]
                self.cells.append((cell, path, connections))
            else:
                raise NetlistError(f"{path}: cell {cell} is neither a module of the netlist nor a LEF macro")


def clock_source(design, bit, cache):
    """Follow a clock pin back through buffers and inverters to its source."""
    seen = []
    result = None
    while result is None:
        root = design.find(bit)
        if root in cache:
            result = cache[root]
            break
        if root in seen:
            result = ("loop", "inverter or buffer loop")
            break
        seen.append(root)
        drivers = design.drivers.get(root, [])
        if is_constant(root):
            result = ("constant", root[1:])
        elif not drivers:
            result = ("undriven", display(root))
        elif len(drivers) > 1:
            result = ("multiple drivers", display(root))
        else:
            cell, name, pins = drivers[0]
            if cell == "port":
                result = ("port", name)
            elif GATE_CELL.match(cell):
                result = ("gated", name)
            elif BUFFER_CELL.match(cell) and len(pins.get("A", [])) == 1:
                bit = pins["A"][0]
            else:
                result = ("logic", cell)
    for root in seen:
        cache[root] = result
    return result


# ============================================================================
# Main
# ============================================================================

def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    parser = argparse.ArgumentParser(description="Share of flops behind ICG cells in a gate-level netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="iseran_fec")
    parser.add_argument("--lef", nargs="*", default=sorted(glob.glob(os.path.join(platform, "lef", "*.lef"))))
    parser.add_argument("--list", help="write every ungated flop and its clock source here")
    args = parser.parse_args()

    try:
        library = read_lef_pins(args.lef)
        if not library:
            raise NetlistError("no LEF macros read")
        with open(args.netlist) as handle:
            modules = Parser(handle.read()).modules()
        if args.top not in modules:
            raise NetlistError(f"top module {args.top} not found")
        design = Design(modules, args.top, library)
    except (OSError, NetlistError) as error:
        print(f"gated_flops ERROR {args.netlist}: {error}")
        return 2

    # Flops and their clock sources
    cache = {}
    total = 0
    gated = 0
    ungated = Counter()
    listing = []
    for cell, name, pins in design.cells:
        if not FLOP_CELL.match(cell):
            continue
        width = sum(1 for pin in design.library[cell] if DATA_PIN.match(pin))
        total += width
        clock = pins.get("CLK", [])
        if len(clock) != 1:
            source = ("open clock pin", "")
        else:
            source = clock_source(design, clock[0], cache)
        if source[0] == "gated":
            gated += width
        else:
            ungated[f"{source[0]} {source[1]}".strip()] += width
            listing.append(f"{name} {cell} {source[0]} {source[1]}".strip())

    if total == 0:
        print(f"gated_flops ERROR {args.netlist}: no flop cells found")
        return 2

    share = 100.0 * gated / total
    print(f"gated_flops {gated} of {total} ({share:.1f}%)")
    for source, count in ungated.most_common(10):
        print(f"  ungated {count:6d}  clock from {source}")
    if len(ungated) > 10:
        print(f"  ungated {sum(ungated.values()) - sum(c for _, c in ungated.most_common(10)):6d}  from {len(ungated) - 10} other sources")
    if args.list:
        with open(args.list, "w") as handle:
            handle.write("\n".join(listing) + "\n")

    if gated * 100 < TARGET_PCT * total:
        print(f"FAIL gated_flops: {share:.1f}% is below the {TARGET_PCT}% target")
        return 1
    print(f"PASS gated_flops: at least {TARGET_PCT}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())
