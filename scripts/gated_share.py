#!/usr/bin/env python3
"""Share of flip-flops clocked from a clock gate through buffers and inverters alone."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TARGET = 90.0

FLOP = re.compile(r"^sky130_fd_sc_hd__\w*df\w*$")
GATE = re.compile(r"^sky130_fd_sc_hd__s?dlclkp_\d+$")
REPEATER = re.compile(r"^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv)_\d+$")
FLOP_CLOCK_PINS = ("CLK", "CLK_N")
GATE_OUTPUT = "GCLK"
REPEATER_INPUT = "A"
REPEATER_OUTPUTS = ("X", "Y")

DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "wand", "wor", "supply0", "supply1"}
SKIPPED = {"parameter", "localparam", "defparam", "genvar", "integer"}
BEHAVIOUR = {"always", "always_ff", "always_comb", "always_latch", "initial", "function", "task", "generate"}

TOKEN = re.compile(
    r"\\\S+"
    r"|[A-Za-z_][A-Za-z0-9_$]*"
    r"|\d*\s*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+"
    r"|\d+"
    r"|\"[^\"]*\""
    r"|\S"
)


class ParseError(Exception):
    pass


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"^\s*`[^\n]*", " ", text, flags=re.M)
    if "/*" in text or "(*" in text:
        raise ParseError("unterminated comment or attribute")
    return [word[1:] if word.startswith("\\") else word for word in TOKEN.findall(text)]


def bit_names(net, bounds):
    """Bits of a net, most significant first."""
    if bounds is None:
        return [net]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{net}[{bit}]" for bit in range(high, low + step, step)]


def constant_width(word):
    size = word.split("'")[0].strip()
    return int(size) if size else 32


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.ranges = {}
        self.cells = []
        self.assigns = []


class Reader:
    """Tokens of one netlist, read module by module."""

    def __init__(self, words):
        self.words = words
        self.index = 0

    def peek(self, offset=0):
        position = self.index + offset
        if position >= len(self.words):
            raise ParseError("unexpected end of file")
        return self.words[position]

    def take(self, expected=None):
        word = self.peek()
        if expected is not None and word != expected:
            raise ParseError(f"expected '{expected}', found '{word}'")
        self.index += 1
        return word

    def name(self):
        word = self.take()
        if word[0].isdigit() or "'" in word or len(word) == 1 and not (word.isalpha() or word == "_"):
            raise ParseError(f"expected a name, found '{word}'")
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            raise ParseError(f"expected a number, found '{word}'")
        return int(word)

    def skip_statement(self):
        depth = 0
        while True:
            word = self.take()
            if word in "([{":
                depth += 1
            elif word in ")]}":
                depth -= 1
            elif word == ";" and depth == 0:
                return

    def skip_parameters(self, owner):
        self.take("#")
        if self.peek() != "(":
            raise ParseError(f"cannot read the parameters of {owner}")
        depth = 0
        while True:
            word = self.take()
            depth += word == "("
            depth -= word == ")"
            if depth == 0:
                return

    def range(self):
        self.take("[")
        high = self.number()
        self.take(":")
        low = self.number()
        self.take("]")
        return high, low

    def declaration(self, module, direction):
        if self.peek() in {"wire", "reg", "tri"}:
            self.take()
        if self.peek() == "signed":
            self.take()
        bounds = self.range() if self.peek() == "[" else None
        while True:
            net = self.name()
            if direction and net not in module.ports:
                raise ParseError(f"{direction} {net} is not in the port list of {module.name}")
            if bounds is not None:
                module.ranges[net] = bounds
            if self.peek() == "=":
                self.take()
                module.assigns.append((bit_names(net, bounds), self.expression(module)))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"expected ',' or ';' after {net} in {module.name}, found '{separator}'")

    def expression(self, module):
        """Bits of one connection, most significant first, None for a constant bit."""
        word = self.peek()
        if word == "{":
            self.take()
            if self.peek().isdigit() and self.peek(1) == "{":
                count = self.number()
                inner = self.expression(module)
                self.take("}")
                return inner * count
            bits = []
            while True:
                bits.extend(self.expression(module))
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    raise ParseError(f"expected ',' or '}}' in a concatenation, found '{separator}'")
        if "'" in word:
            self.take()
            return [None] * constant_width(word)
        if word.isdigit():
            self.take()
            return [None] * 32
        net = self.name()
        if self.peek() != "[":
            return bit_names(net, module.ranges.get(net))
        self.take("[")
        high = self.number()
        if self.peek() == ":":
            self.take()
            low = self.number()
            self.take("]")
            return bit_names(net, (high, low))
        self.take("]")
        return [f"{net}[{high}]"]

    def connections(self, module, cell_type, instance):
        self.take("(")
        pins = {}
        if self.peek() == ")":
            self.take()
            return pins
        while True:
            if self.peek() != ".":
                raise ParseError(f"instance {instance} of {cell_type} in {module.name} has positional connections")
            self.take(".")
            pin = self.name()
            self.take("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            separator = self.take()
            if separator == ")":
                return pins
            if separator != ",":
                raise ParseError(f"expected ',' or ')' after pin {pin} of {instance} in {module.name}, found '{separator}'")

    def header(self, module):
        if self.peek() == "#":
            self.skip_parameters(module.name)
        if self.peek() == "(":
            self.take()
            if self.peek() == ")":
                self.take()
            else:
                while True:
                    if self.peek() in {"input", "output", "inout"}:
                        self.port_declarations(module)
                        break
                    module.ports.append(self.name())
                    separator = self.take()
                    if separator == ")":
                        break
                    if separator != ",":
                        raise ParseError(f"cannot read the port list of {module.name}")
        self.take(";")

    def port_declarations(self, module):
        while True:
            if self.peek() in {"input", "output", "inout"}:
                self.take()
            if self.peek() in {"wire", "reg"}:
                self.take()
            if self.peek() == "signed":
                self.take()
            bounds = self.range() if self.peek() == "[" else None
            net = self.name()
            module.ports.append(net)
            if bounds is not None:
                module.ranges[net] = bounds
            separator = self.take()
            if separator == ")":
                return
            if separator != ",":
                raise ParseError(f"cannot read the port list of {module.name}")

    def module(self):
        self.take("module")
        module = Module(self.name())
        self.header(module)
        while True:
            word = self.peek()
            if word == "endmodule":
                self.take()
                return module
            if word in {"input", "output", "inout"}:
                self.take()
                self.declaration(module, word)
            elif word in DECLARATIONS:
                self.take()
                self.declaration(module, None)
            elif word in SKIPPED:
                self.skip_statement()
            elif word == "specify":
                while self.take() != "endspecify":
                    pass
            elif word == "assign":
                self.take()
                while True:
                    left = self.expression(module)
                    self.take("=")
                    module.assigns.append((left, self.expression(module)))
                    separator = self.take()
                    if separator == ";":
                        break
                    if separator != ",":
                        raise ParseError(f"cannot read an assign in {module.name}, found '{separator}'")
            elif word in BEHAVIOUR:
                raise ParseError(f"{module.name} has behavioural code ('{word}'), not a gate-level netlist")
            else:
                self.instances(module)

    def instances(self, module):
        cell_type = self.name()
        if self.peek() == "#":
            self.skip_parameters(f"{cell_type} in {module.name}")
        while True:
            instance = self.name()
            if self.peek() == "[":
                raise ParseError(f"instance array {instance} in {module.name} is not read")
            module.cells.append((cell_type, instance, self.connections(module, cell_type, instance)))
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                raise ParseError(f"expected ';' after instance {instance} in {module.name}, found '{separator}'")


def read_netlist(path):
    reader = Reader(tokens(Path(path).read_text()))
    modules = {}
    while reader.index < len(reader.words):
        module = reader.module()
        if module.name in modules:
            raise ParseError(f"module {module.name} is defined twice")
        modules[module.name] = module
    if not modules:
        raise ParseError("no module")
    return modules


class Nets:
    """Union of net bits over the whole hierarchy."""

    def __init__(self):
        self.parent = {}

    def find(self, bit):
        parent = self.parent
        root = parent.setdefault(bit, bit)
        while parent[root] != root:
            root = parent[root]
        while parent[bit] != root:
            parent[bit], bit = root, parent[bit]
        return root

    def join(self, first, second):
        if first is None or second is None:
            return
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.parent[second] = first


def flatten(modules, top):
    """Leaf cells as (type, path, {pin: net}) with nets joined through ports and assigns."""
    nets = Nets()
    leaves = []

    def expand(module, prefix, depth):
        if depth > 64:
            raise ParseError(f"hierarchy under {top} is deeper than 64 levels or recursive")
        for left, right in module.assigns:
            if len(left) != len(right):
                right = ([None] * max(0, len(left) - len(right)) + right)[-len(left):]
            for left_bit, right_bit in zip(left, right):
                if left_bit is None:
                    raise ParseError(f"an assign in {module.name} drives a constant")
                nets.join(prefix + left_bit, None if right_bit is None else prefix + right_bit)
        for cell_type, instance, pins in module.cells:
            path = prefix + instance
            child = modules.get(cell_type)
            if child is None:
                connected = {}
                for pin, bits in pins.items():
                    for order, bit in enumerate(reversed(bits)):
                        if bit is not None:
                            name = pin if len(bits) == 1 else f"{pin}[{order}]"
                            connected[name] = prefix + bit
                            nets.find(connected[name])
                leaves.append((cell_type, path, connected))
                continue
            inner = path + "/"
            for pin, bits in pins.items():
                if pin not in child.ports:
                    raise ParseError(f"{cell_type} has no port {pin}, used by {path}")
                port_bits = bit_names(pin, child.ranges.get(pin))
                if bits and len(bits) != len(port_bits):
                    raise ParseError(f"port {pin} of {path} has {len(port_bits)} bits but is given {len(bits)}")
                for port_bit, bit in zip(port_bits, bits):
                    if bit is not None:
                        nets.join(prefix + bit, inner + port_bit)
            expand(child, inner, depth + 1)

    expand(modules[top], "", 0)
    return nets, leaves


def pick_top(modules, requested):
    if requested:
        if requested not in modules:
            raise ParseError(f"no module {requested}")
        return requested
    used = {cell_type for module in modules.values() for cell_type, _, _ in module.cells}
    roots = [name for name in modules if name not in used]
    if len(roots) != 1:
        raise ParseError(f"{len(roots)} modules are never instantiated ({', '.join(roots[:5])}); give --top")
    return roots[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", help="top module, when the netlist has more than one uninstantiated module")
    args = parser.parse_args()

    if not Path(args.netlist).is_file():
        sys.exit(f"gated_share: FAIL, no netlist {args.netlist}")
    try:
        modules = read_netlist(args.netlist)
        top = pick_top(modules, args.top)
        nets, leaves = flatten(modules, top)
    except (OSError, UnicodeDecodeError, ParseError, RecursionError) as error:
        sys.exit(f"gated_share: FAIL, cannot parse {args.netlist} ({error})")

    # sinks of every net, and the repeaters that drive one
    sinks = defaultdict(list)
    driver = {}
    for number, (cell_type, path, pins) in enumerate(leaves):
        for pin, bit in pins.items():
            net = nets.find(bit)
            sinks[net].append((number, pin))
            if REPEATER.match(cell_type) and pin in REPEATER_OUTPUTS:
                driver[net] = number

    # forward from every gate output through repeaters
    gated_clocks = set()
    gates = 0
    pending = []
    for cell_type, path, pins in leaves:
        if GATE.match(cell_type):
            gates += 1
            if GATE_OUTPUT in pins:
                pending.append(nets.find(pins[GATE_OUTPUT]))
    while pending:
        net = pending.pop()
        if net in gated_clocks:
            continue
        gated_clocks.add(net)
        for number, pin in sinks[net]:
            cell_type, _, pins = leaves[number]
            if pin == REPEATER_INPUT and REPEATER.match(cell_type):
                pending.extend(nets.find(pins[output]) for output in REPEATER_OUTPUTS if output in pins)

    # flip-flops, and the root of each ungated clock
    flops = 0
    gated = 0
    ungated_roots = Counter()
    for cell_type, path, pins in leaves:
        if not FLOP.match(cell_type):
            continue
        flops += 1
        clock = next((pins[pin] for pin in FLOP_CLOCK_PINS if pin in pins), None)
        if clock is None:
            ungated_roots["(no clock)"] += 1
            continue
        net = nets.find(clock)
        if net in gated_clocks:
            gated += 1
            continue
        seen = set()
        while net in driver and net not in seen:
            seen.add(net)
            _, _, pins = leaves[driver[net]]
            if REPEATER_INPUT not in pins:
                break
            net = nets.find(pins[REPEATER_INPUT])
        ungated_roots[net] += 1

    if flops == 0:
        sys.exit(f"gated_share: FAIL, {args.netlist} has no flip-flops")

    names = {}
    wanted = set(ungated_roots)
    if wanted:
        for bit in nets.parent:
            root = nets.find(bit)
            if root in wanted and (root not in names or bit.count("/") < names[root].count("/")):
                names[root] = bit

    share = 100.0 * gated / flops
    print(f"gated_share: {args.netlist}: top {top}, cells {len(leaves)}, clock gates {gates}")
    print(f"gated_share: {gated} of {flops} flip-flops behind clock gates")
    for root, count in ungated_roots.most_common(8):
        print(f"gated_share: ungated on {names.get(root, root)}: {count}")
    print(f"METRIC gated_flop_pct {share:.2f}")
    if share < TARGET:
        print(f"gated_share: FAIL, {share:.2f}% is below {TARGET:.0f}%")
        sys.exit(1)
    print(f"gated_share: PASS, {share:.2f}% is at least {TARGET:.0f}%")


if __name__ == "__main__":
    main()
