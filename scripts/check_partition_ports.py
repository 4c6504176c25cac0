#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

BUFFERS = re.compile(r"sg13g2_(buf|dlygate\w*|dlyb\w*)_\d+$")
INVERTERS = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATES = re.compile(r"sg13g2_\w*lgcp_\d+$")
DIODES = re.compile(r"sg13g2_antenna\w*$")
CLOCK_PINS = {"CLK", "A_CLK", "B_CLK"}

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)
PLAIN = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")


class NetlistError(Exception):
    pass


def tokens(text, path):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        if kind == "other":
            line = text.count("\n", 0, match.start()) + 1
            raise NetlistError(f"{path}:{line}: unexpected '{match.group()}'")
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name" if PLAIN.match(value) else "escaped"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.order = []
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        # declared bits of a net, most significant first
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error.strerror}")
        self.items = list(tokens(text, path))
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position]
        return ("end", "")

    def take(self, expected=None):
        item = self.peek()
        if item[0] == "end":
            raise NetlistError(f"{self.path}: file ends inside a statement")
        if expected is not None and item[1] != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{item[1]}' (token {self.position})")
        self.position += 1
        return item

    def identifier(self):
        kind, value = self.take()
        if kind not in ("name", "escaped"):
            raise NetlistError(f"{self.path}: expected a name, found '{value}' (token {self.position})")
        return value

    def integer(self):
        kind, value = self.take()
        if kind != "constant" or not value.isdigit():
            raise NetlistError(f"{self.path}: expected an index, found '{value}' (token {self.position})")
        return int(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            keyword = self.take()[1]
            if keyword != "module":
                raise NetlistError(f"{self.path}: expected 'module', found '{keyword}'")
            module = self.module()
            found[module.name] = module
        if not found:
            raise NetlistError(f"{self.path}: no module")
        return found

    def module(self):
        module = Module(self.identifier())
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                module.order.append(self.identifier())
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()[1]
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
                self.take()
                self.declaration(module, keyword)
            elif keyword == "assign":
                self.take()
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                module.assigns.append((left, right))
            else:
                self.instance(module)

    def declaration(self, module, keyword):
        bounds = None
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.identifier()
            if bounds:
                module.ranges[name] = bounds
            if keyword in ("input", "output", "inout"):
                module.direction[name] = keyword
            if self.peek()[1] == ";":
                self.take(";")
                return
            self.take(",")

    def instance(self, module):
        cell = self.identifier()
        if self.peek()[1] == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {cell} are not handled")
        name = self.identifier()
        self.take("(")
        pins = []
        while self.peek()[1] != ")":
            self.take(".")
            pin = self.identifier()
            self.take("(")
            expression = [] if self.peek()[1] == ")" else self.expression()
            self.take(")")
            pins.append((pin, expression))
            if self.peek()[1] == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins))

    # an expression is kept as a list of terms, most significant first:
    # ("net", name), ("select", name, msb, lsb) or ("constant", text)
    def expression(self):
        if self.peek()[1] == "{":
            self.take("{")
            terms = self.expression()
            while self.peek()[1] == ",":
                self.take(",")
                terms += self.expression()
            self.take("}")
            return terms
        kind, value = self.peek()
        if kind == "constant":
            self.take()
            return [("constant", value)]
        name = self.identifier()
        if self.peek()[1] != "[":
            return [("net", name)]
        self.take("[")
        msb = self.integer()
        lsb = msb
        if self.peek()[1] == ":":
            self.take(":")
            lsb = self.integer()
        self.take("]")
        return [("select", name, msb, lsb)]


def expand(module, terms):
    bits = []
    for term in terms:
        if term[0] == "constant":
            value = term[1]
            width = int(value.split("'")[0]) if "'" in value and value.split("'")[0] else 1
            bits += [None] * width
        elif term[0] == "net":
            bits += module.bits(term[1])
        else:
            _, name, msb, lsb = term
            step = -1 if msb >= lsb else 1
            bits += [(name, index) for index in range(msb, lsb + step, step)]
    return bits


class Connectivity:
    def __init__(self, module, modules):
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(expand(module, left), expand(module, right)):
                if a is not None and b is not None and self.root(a) != self.root(b):
                    self.parent[self.root(a)] = self.root(b)

        # pins on each net, as (cell, instance, pin, bit of the pin)
        self.pins = defaultdict(list)
        for cell, name, pins in module.instances:
            if DIODES.match(cell):
                continue
            inner = modules.get(cell)
            for pin, expression in pins:
                bits = expand(module, expression)
                if inner is not None and pin in inner.ranges:
                    indices = [index for _, index in inner.bits(pin)]
                    if len(indices) != len(bits):
                        raise NetlistError(f"{module.name}: {name}.{pin} has {len(bits)} bits, "
                                           f"{cell} declares {len(indices)}")
                else:
                    indices = [None] * len(bits) if len(bits) == 1 else list(range(len(bits) - 1, -1, -1))
                for bit, index in zip(bits, indices):
                    if bit is not None:
                        self.pins[self.root(bit)].append((cell, name, pin, index))

        self.ports = defaultdict(list)
        for port in module.order:
            for bit in module.bits(port):
                self.ports[self.root(bit)].append(bit)

        self.by_instance = {}
        for net, pins in self.pins.items():
            for _, name, pin, _ in pins:
                self.by_instance[(name, pin)] = net

    def root(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def net(self, bit):
        root = self.root(bit)
        return self.pins.get(root, []), self.ports.get(root, [])


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def reaches_clock_pin(inner, net):
    seen = set()
    pending = [net]
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for cell, name, pin, _ in inner.pins.get(net, []):
            if CLOCK_GATES.match(cell):
                if pin == "CLK" and (name, "GCLK") in inner.by_instance:
                    pending.append(inner.by_instance[(name, "GCLK")])
            elif pin in CLOCK_PINS:
                return True
            elif pin == "A" and (BUFFERS.match(cell) or INVERTERS.match(cell)):
                output = "Y" if INVERTERS.match(cell) else "X"
                if (name, output) in inner.by_instance:
                    pending.append(inner.by_instance[(name, output)])
    return False


def judge(inner, port_bit, direction):
    # returns kind, buffer cell, and a fault or None
    pins, ports = inner.net(port_bit)
    kind = direction
    if direction == "input" and reaches_clock_pin(inner, inner.root(port_bit)):
        kind = "clock"
    others = [bit for bit in ports if bit != port_bit]
    if others:
        return kind, None, f"shares its net with port {bit_name(others[0])}"
    if not pins:
        return kind, None, "meets no cell"
    if len(pins) > 1:
        listed = ", ".join(f"{cell} {name} pin {pin}" for cell, name, pin, _ in pins[:4])
        return kind, None, f"meets {len(pins)} pins: {listed}"
    cell, name, pin, _ = pins[0]
    expected = "A" if direction == "input" else "X"
    if not BUFFERS.match(cell) or pin != expected:
        role = "the clock tree's root buffer" if kind == "clock" else f"a buffer's {expected}"
        return kind, None, f"meets {cell} {name} pin {pin}, not {role}"
    return kind, cell, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist", default="build/flow/badajoz/final.v")
    parser.add_argument("--partition-netlist", default="build/flow/sdi_link/final.v")
    parser.add_argument("--top", default="badajoz")
    parser.add_argument("--partition", default="sdi_link")
    options = parser.parse_args()

    try:
        top_modules = Parser(options.top_netlist).modules()
        partition_modules = Parser(options.partition_netlist).modules()
    except NetlistError as error:
        print(f"partition ports FAIL {error}")
        return 1
    if options.top not in top_modules:
        print(f"partition ports FAIL {options.top_netlist} holds no module {options.top}")
        return 1
    if options.partition not in partition_modules:
        print(f"partition ports FAIL {options.partition_netlist} holds no module {options.partition}")
        return 1
    top_module = top_modules[options.top]
    partition_module = partition_modules[options.partition]

    try:
        top = Connectivity(top_module, {options.partition: partition_module})
        inner = Connectivity(partition_module, {})
    except NetlistError as error:
        print(f"partition ports FAIL {error}")
        return 1
    copies = sorted({name for cell, name, _ in top_module.instances if cell == options.partition})
    print(f"{options.partition} copies in {options.top}: {' '.join(copies) if copies else 'none'}")

    # top ports wired only to partition pins
    verdicts = {}
    counts = defaultdict(lambda: [0, 0, defaultdict(int)])
    failures = []
    for port in top_module.order:
        direction = top_module.direction.get(port)
        if direction not in ("input", "output"):
            continue
        for bit in top_module.bits(port):
            pins, ports = top.net(bit)
            if not pins or len(ports) > 1 or any(cell != options.partition for cell, _, _, _ in pins):
                continue
            results = []
            for _, instance, pin, index in pins:
                inner_bit = (pin, index)
                if partition_module.direction.get(pin) != direction:
                    found = partition_module.direction.get(pin, "missing")
                    result = (direction, None, f"is a {found} pin of {options.partition}")
                else:
                    if inner_bit not in verdicts:
                        verdicts[inner_bit] = judge(inner, inner_bit, direction)
                    result = verdicts[inner_bit]
                results.append(result)
                if result[2]:
                    failures.append(f"FAIL {bit_name(bit)} at {instance}/{bit_name(inner_bit)} {result[2]}")
            kind = "clock" if any(result[0] == "clock" for result in results) else direction
            counts[kind][0] += 1
            if any(result[2] for result in results):
                counts[kind][1] += 1
            else:
                for _, cell, _ in results:
                    counts[kind][2][cell] += 1

    for kind in ("input", "clock", "output"):
        if kind not in counts:
            continue
        checked, failed, cells = counts[kind]
        listed = ", ".join(f"{cell} {number}" for cell, number in sorted(cells.items()))
        print(f"{kind}: {checked} ports, {failed} fail, behind {listed or 'no buffer'}")
    for line in failures:
        print(line)
    checked = sum(value[0] for value in counts.values())
    failed = sum(value[1] for value in counts.values())
    print(f"partition ports: {checked} checked, {failed} fail")
    if checked == 0:
        print(f"partition ports FAIL no top port of {options.top} reaches only {options.partition} pins")
        return 1
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
