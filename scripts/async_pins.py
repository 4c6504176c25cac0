#!/usr/bin/env python3
# usage: scripts/async_pins.py --netlist NETLIST --liberty LIB [--liberty LIB ...]

import argparse
import re
import sys
from collections import Counter, deque

# the partition inputs that the top times as crossings, and the synchronizer
# registers that rtl/link_clocks.v gives each of them. core_rst_n clears the
# read side's reset synchronizer and the three stages of its link reset
# crossing (cclk), its own domain, and only the first stage of the write
# side's reset crossing (lclk), whose later stages take it on lclk edges. analysis_run is bit 0 of the run synchronizer's
# first stage on lclk. Every other endpoint fails.
EXPECTED = {
    "core_rst_n": [
        ("u_clocks.u_write_rst.stage1", "reset", "u_clocks.u_write_rst", "lclk"),
        ("u_clocks.u_read_core_rst.stage1", "reset", "u_clocks.u_read_core_rst", "cclk"),
        ("u_clocks.u_read_core_rst.stage2", "reset", "u_clocks.u_read_core_rst", "cclk"),
        ("u_clocks.u_read_rst.stage1", "reset", "u_clocks.u_read_rst", "cclk"),
        ("u_clocks.u_read_rst.stage2", "reset", "u_clocks.u_read_rst", "cclk"),
        ("u_clocks.u_read_rst.stage3", "reset", "u_clocks.u_read_rst", "cclk"),
    ],
    "analysis_run": [
        ("u_clocks.u_run_sync.stage1[0]", "D", "u_clocks.u_run_sync", "lclk"),
    ],
}
TEST_PORTS = ("test_mode", "scan_en")


class Failure(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group().count("\n"), text, flags=re.S)
    text = re.sub(r"\\\r?\n", " ", text)
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise Failure(f"{path}: file ends inside a group")
        token = tokens[position]
        if expected is not None and token != expected:
            raise Failure(f"{path}: unparsed, expected '{expected}', found '{token}' (token {position})")
        position += 1
        return token

    def body(group):
        while True:
            name = take()
            if name == "}":
                return
            separator = take()
            if separator == ":":
                value = take()
                if position < len(tokens) and tokens[position] == ";":
                    take()
                group.attributes[name] = value.strip('"')
            elif separator == "(":
                arguments = []
                while position < len(tokens) and tokens[position] != ")":
                    token = take()
                    if token != ",":
                        arguments.append(token.strip('"'))
                take(")")
                child = Group(name, arguments)
                if position < len(tokens) and tokens[position] == "{":
                    take("{")
                    body(child)
                elif position < len(tokens) and tokens[position] == ";":
                    take()
                group.groups.append(child)
            else:
                raise Failure(f"{path}: unparsed statement '{name} {separator}' (token {position})")

    take("library")
    take("(")
    library = Group("library", [take()])
    take(")")
    take("{")
    body(library)
    if position != len(tokens):
        raise Failure(f"{path}: text after the library group (token {position})")
    return library


def expression_names(text):
    return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", text or ""))


class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.direction = {}
        self.bus_bits = {}
        self.role = {}

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


def liberty_cells(library, path):
    types = {}
    for group in library.children("type"):
        types[group.arguments[0]] = group.attributes
    cells = {}
    for group in library.children("cell"):
        name = group.arguments[0]
        for inner in group.children("type"):
            types[inner.arguments[0]] = inner.attributes
        storage = [inner for inner in group.groups if inner.kind in ("ff", "latch", "ff_bank", "latch_bank", "statetable")]
        if group.children("memory") or group.attributes.get("is_macro_cell") == "true":
            kind = "macro"
        elif storage or "clock_gating_integrated_cell" in group.attributes:
            kind = "sequential"
        else:
            kind = "logic"
        cell = Cell(name, kind)

        for pin in group.children("pin"):
            cell.direction[pin.arguments[0]] = pin.attributes.get("direction")
        for bus in group.children("bus"):
            bus_type = types.get(bus.attributes.get("bus_type"))
            if bus_type is None:
                raise Failure(f"{path}: bus {bus.arguments[0]} of {name} has no type")
            first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
            step = -1 if first >= last else 1
            cell.bus_bits[bus.arguments[0]] = list(range(first, last + step, step))
            cell.direction[bus.arguments[0]] = bus.attributes.get("direction")
        for pin, direction in cell.direction.items():
            if direction not in ("input", "output", "inout", "internal"):
                raise Failure(f"{path}: pin {pin} of {name} has direction {direction}")

        # pin roles of a sequential cell, the test ones from its test_cell
        if kind == "sequential":
            for inner in storage:
                attributes = inner.attributes
                for key, role in (("clear", "reset"), ("preset", "set"), ("clocked_on", "clock"),
                                  ("clocked_on_also", "clock"), ("enable", "clock"),
                                  ("next_state", "D"), ("data_in", "D")):
                    for pin in expression_names(attributes.get(key)) & set(cell.direction):
                        cell.role.setdefault(pin, role)
            for test in group.children("test_cell"):
                for pin in test.children("pin"):
                    signal = pin.attributes.get("signal_type")
                    if signal == "test_scan_in":
                        cell.role[pin.arguments[0]] = "scan data"
                    elif signal == "test_scan_enable":
                        cell.role[pin.arguments[0]] = "scan enable"
            for pin in group.children("pin"):
                attributes = pin.attributes
                if attributes.get("clock_gate_clock_pin") == "true" or attributes.get("clock") == "true":
                    cell.role[pin.arguments[0]] = "clock"
                elif attributes.get("clock_gate_enable_pin") == "true":
                    cell.role[pin.arguments[0]] = "gate enable"
                elif attributes.get("clock_gate_test_pin") == "true":
                    cell.role[pin.arguments[0]] = "test enable"
        cells[name] = cell
    if not cells:
        raise Failure(f"{path}: no cell")
    return cells


# netlist

NETLIST_TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<constant>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<symbol>[()\[\]{}:;,.=\#])
  | (?P<other>.)
""", re.S | re.X)


KEYWORDS = {"reg", "always", "initial", "parameter", "localparam", "supply0", "supply1", "tri",
            "generate", "specify", "function", "task", "integer", "defparam"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.declared = set()
        self.direction = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges:
            return [(name, None)]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class NetlistParser:
    def __init__(self, path):
        self.path = path
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise Failure(f"cannot read {path}: {error.strerror}")
        self.items = []
        line = 1
        for match in NETLIST_TOKEN.finditer(text):
            kind = match.lastgroup
            value = match.group()
            if kind == "other":
                raise Failure(f"{path}:{line}: unparsed character '{value}'")
            if kind not in ("space", "comment"):
                if kind == "escaped":
                    kind, value = "name", value[1:]
                self.items.append((kind, value, line))
            line += value.count("\n") if kind in ("space", "comment") else 0
        self.position = 0

    def peek(self):
        if self.position < len(self.items):
            return self.items[self.position][1]
        return None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise Failure(f"{self.path}: file ends inside a statement")
        kind, value, line = self.items[self.position]
        if expected is not None and value != expected:
            raise Failure(f"{self.path}:{line}: unparsed, expected '{expected}', found '{value}'")
        self.position += 1
        return kind, value, line

    def name(self):
        kind, value, line = self.take()
        if kind != "name":
            raise Failure(f"{self.path}:{line}: unparsed, expected a name, found '{value}'")
        return value

    def integer(self):
        kind, value, line = self.take()
        if kind != "constant" or not value.isdigit():
            raise Failure(f"{self.path}:{line}: unparsed, expected an index, found '{value}'")
        return int(value)

    def modules(self):
        found = {}
        while self.peek() is not None:
            _, keyword, line = self.take()
            if keyword != "module":
                raise Failure(f"{self.path}:{line}: unparsed statement '{keyword}' outside a module")
            module = self.module()
            found[module.name] = module
        if not found:
            raise Failure(f"{self.path}: no module")
        return found

    def module(self):
        module = Module(self.name())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                module.ports.append(self.name())
                if self.peek() != ")":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            keyword = self.peek()
            if keyword == "endmodule":
                self.take()
                return module
            if keyword in ("input", "output", "inout", "wire"):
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
        if self.peek() == "[":
            self.take("[")
            msb = self.integer()
            self.take(":")
            lsb = self.integer()
            self.take("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            module.declared.add(name)
            if bounds:
                module.ranges[name] = bounds
            if keyword != "wire":
                module.direction[name] = keyword
            if self.peek() == ";":
                self.take(";")
                return
            self.take(",")

    def instance(self, module):
        _, cell, line = self.items[self.position]
        if cell in KEYWORDS:
            raise Failure(f"{self.path}:{line}: unparsed statement '{cell}'")
        cell = self.name()
        if self.peek() == "#":
            raise Failure(f"{self.path}:{line}: parameters on an instance of {cell} are not handled")
        name = self.name()
        self.take("(")
        pins = []
        while self.peek() != ")":
            self.take(".")
            pin = self.name()
            self.take("(")
            expression = [] if self.peek() == ")" else self.expression()
            self.take(")")
            pins.append((pin, expression))
            if self.peek() != ")":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances.append((cell, name, pins, line))

    # bits most significant first, None for a constant bit
    def expression(self):
        if self.peek() == "{":
            self.take("{")
            bits = self.expression()
            while self.peek() == ",":
                self.take(",")
                bits += self.expression()
            self.take("}")
            return bits
        kind, value, line = self.items[self.position]
        if kind == "constant":
            self.take()
            width = value.split("'")[0] if "'" in value else ""
            return [None] * (int(width) if width else 1)
        name = self.name()
        if self.peek() != "[":
            return [("net", name)]
        self.take("[")
        msb = self.integer()
        lsb = msb
        if self.peek() == ":":
            self.take(":")
            lsb = self.integer()
        self.take("]")
        step = -1 if msb >= lsb else 1
        return [("bit", name, index) for index in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, module, cells):
        self.module = module
        self.cell_of = {}
        self.nets_of = {}
        self.loads = {}
        self.drivers = {}
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(self.bits(left), self.bits(right)):
                if a is not None and b is not None and self.root(a) != self.root(b):
                    self.parent[self.root(a)] = self.root(b)

        unknown = Counter()
        for cell_name, name, pins, line in module.instances:
            cell = cells.get(cell_name)
            if cell is None:
                unknown[cell_name] += 1
                continue
            self.cell_of[name] = cell
            for pin, expression in pins:
                if pin not in cell.direction:
                    raise Failure(f"line {line}: {cell_name} {name} has no pin {pin} in the Liberty files")
                bits = self.bits(expression)
                indices = cell.bus_bits.get(pin, [None])
                if bits and len(bits) != len(indices):
                    raise Failure(f"line {line}: {name} pin {pin} has {len(bits)} bits, {cell_name} has {len(indices)}")
                for bit, index in zip(bits, indices):
                    if bit is None:
                        continue
                    net = self.root(bit)
                    pin_bit = pin if index is None else f"{pin}[{index}]"
                    self.nets_of[(name, pin_bit)] = net
                    table = self.drivers if cell.direction[pin] == "output" else self.loads
                    table.setdefault(net, []).append((name, pin_bit, pin))
        if unknown:
            listed = ", ".join(f"{cell} ({number})" for cell, number in sorted(unknown.items()))
            raise Failure(f"cells not in the Liberty files: {listed}")

        self.port_of = {}
        for port in module.ports:
            for bit in module.bits(port):
                self.port_of.setdefault(self.root(bit), []).append(bit)

    def bits(self, expression):
        bits = []
        for term in expression:
            if term is not None and term[1] not in self.module.declared:
                raise Failure(f"net {term[1]} is used but not declared")
            if term is None:
                bits.append(None)
            elif term[0] == "net":
                bits += self.module.bits(term[1])
            else:
                bits.append((term[1], term[2]))
        return bits

    def root(self, bit):
        while bit in self.parent:
            bit = self.parent[bit]
        return bit

    def pin_net(self, instance, pin):
        return self.nets_of.get((instance, pin))


def plural(number, word):
    return f"{number} {word}" if number == 1 else f"{number} {word}s"


def pin_text(pin, role):
    return pin if pin == role else f"{pin} ({role})"


def bit_name(bit):
    name, index = bit
    return name if index is None else f"{name}[{index}]"


def register_name(instance):
    # the register that synthesis named the flop after ($_DFF_PN0_ and the like)
    return instance.split("$", 1)[0] if not instance.startswith("$") else instance


def source(netlist, net):
    # the driver of a net, looked for back through single-input cells
    for _ in range(200):
        ports = [bit for bit in netlist.port_of.get(net, []) if netlist.module.direction.get(bit[0]) == "input"]
        if ports:
            return f"port {bit_name(ports[0])}"
        drivers = netlist.drivers.get(net, [])
        if not drivers:
            return "nothing"
        instance, pin, _ = drivers[0]
        cell = netlist.cell_of[instance]
        inputs = [name for name in cell.inputs() if netlist.pin_net(instance, name) is not None]
        if cell.kind != "logic" or len(inputs) != 1:
            if cell.kind == "sequential":
                return f"register {register_name(instance)}"
            if not inputs and cell.kind == "logic":
                return f"tie cell {cell.name}"
            return f"{instance} ({cell.name}) pin {pin}"
        net = netlist.pin_net(instance, inputs[0])
    return "a loop of buffers"


# fan-out of one input port to every sequential pin, macro pin or output port
def trace(netlist, port):
    start = netlist.root((port, None))
    came_from = {start: None}
    passed = {}
    endpoints = []
    faults = []
    pending = deque([start])
    while pending:
        net = pending.popleft()
        outputs = [bit for bit in netlist.port_of.get(net, []) if netlist.module.direction.get(bit[0]) == "output"]
        for bit in outputs:
            endpoints.append({"kind": "port", "name": bit_name(bit), "net": net})
        drivers = netlist.drivers.get(net, [])
        expected_drivers = 0 if net == start else 1
        if len(drivers) != expected_drivers:
            listed = ", ".join(f"{instance} {pin}" for instance, pin, _ in drivers)
            faults.append(f"net {bit_name(net)} of the fan-out has {len(drivers)} cell drivers ({listed or 'none'})")
        for instance, pin_bit, pin in netlist.loads.get(net, []):
            cell = netlist.cell_of[instance]
            if cell.kind == "logic":
                if instance not in passed:
                    passed[instance] = (pin, net)
                    for output in cell.outputs():
                        output_net = netlist.pin_net(instance, output)
                        if output_net is not None and output_net not in came_from:
                            came_from[output_net] = (instance, pin, net)
                            pending.append(output_net)
                continue
            role = cell.role.get(pin, "macro input" if cell.kind == "macro" else "other")
            endpoints.append({"kind": cell.kind, "instance": instance, "cell": cell.name, "pin": pin_bit,
                              "role": role, "net": net, "register": register_name(instance)})
    return came_from, passed, endpoints, faults


def path_text(netlist, came_from, net):
    steps = []
    while came_from.get(net) is not None:
        instance, pin, previous = came_from[net]
        cell = netlist.cell_of[instance]
        sides = []
        for other in cell.inputs():
            other_net = netlist.pin_net(instance, other)
            if other != pin and other_net is not None:
                sides.append(f"{other} from {source(netlist, other_net)}")
        steps.append(f"{instance} {cell.name}" + (f" ({', '.join(sides)})" if sides else ""))
        net = previous
    steps.append(f"port {bit_name(net)}")
    return " > ".join(reversed(steps))


def check_port(netlist, port, expected):
    lines = []
    failures = []
    if netlist.module.direction.get(port) != "input" or port in netlist.module.ranges:
        failures.append(f"{port} is not a one-bit input port of {netlist.module.name}")
        return lines, failures, 0
    came_from, passed, endpoints, faults = trace(netlist, port)
    failures += [f"{port}: {fault}" for fault in faults]

    registers = {}
    for instance, cell in netlist.cell_of.items():
        if cell.kind == "sequential":
            registers.setdefault(register_name(instance), []).append(instance)
    wanted = {}
    for register, role, synchronizer, clock in expected:
        wanted[(register, role)] = (synchronizer, clock)
        if register not in registers:
            failures.append(f"{port}: no register {register} of {synchronizer} in the netlist")

    # passed cells and their side inputs
    cells = Counter(netlist.cell_of[instance].name for instance in passed)
    listed = ", ".join(f"{name} {number}" for name, number in sorted(cells.items()))
    lines.append(f"{port}: fan-out passes {plural(len(passed), 'cell')}" + (f" ({listed})" if listed else ""))
    sides = Counter()
    test_cells = []
    for instance, (pin, _) in passed.items():
        cell = netlist.cell_of[instance]
        for other in cell.inputs():
            other_net = netlist.pin_net(instance, other)
            if other != pin and other_net is not None and other_net not in came_from:
                side = source(netlist, other_net)
                sides[side] += 1
                if side in (f"port {test}" for test in TEST_PORTS):
                    test_cells.append(f"{instance} {cell.name} ({other} from {side})")
    listed = ", ".join(f"{name} ({number})" for name, number in sorted(sides.items()))
    lines.append(f"  side inputs: {listed or 'none'}")
    if test_cells:
        lines.append(f"  test mode: the fan-out passes {plural(len(test_cells), 'cell')} under test control, "
                     f"{', '.join(test_cells)}. Its endpoints are judged as they are reached")
    else:
        lines.append(f"  test mode: no cell of the fan-out takes {' or '.join(TEST_PORTS)}, "
                     "so no test-mode mux stands between the port and its endpoints")

    # endpoints
    reached = set()
    roles = Counter()
    scan_cells = 0
    for endpoint in sorted(endpoints, key=lambda item: (item.get("instance", ""), item.get("pin", ""))):
        if endpoint["kind"] == "port":
            failures.append(f"{port} reaches output port {endpoint['name']}")
            lines.append(f"  output port {endpoint['name']}: FAIL")
            roles["output port"] += 1
            continue
        roles[endpoint["role"]] += 1
        register, role = endpoint["register"], endpoint["role"]
        text = f"  {register} {pin_text(endpoint['pin'], role)}, {endpoint['cell']}"
        if (register, role) not in wanted:
            what = "a macro" if endpoint["kind"] == "macro" else "no synchronizer of this port"
            failures.append(f"{port} reaches {endpoint['instance']} {pin_text(endpoint['pin'], role)}, {what}")
            lines.append(f"{text}: FAIL, {what}")
            lines.append(f"    path {path_text(netlist, came_from, endpoint['net'])}")
            continue
        synchronizer, clock = wanted[(register, role)]
        instance = endpoint["instance"]
        cell = netlist.cell_of[instance]
        clock_pins = [pin for pin, pin_role in cell.role.items() if pin_role == "clock"]
        clock_net = netlist.pin_net(instance, clock_pins[0]) if clock_pins else None
        clock_source = source(netlist, clock_net) if clock_net is not None else "nothing"
        status = "ok"
        if clock_source != f"port {clock}":
            status = "FAIL"
            failures.append(f"{port}: {instance} is clocked from {clock_source}, the RTL has {clock}")
        reached.add((register, role))
        lines.append(f"{text}, synchronizer {synchronizer}, clock from {clock_source}: {status}")
        lines.append(f"    path {path_text(netlist, came_from, endpoint['net'])}")
        others = []
        for pin, pin_role in sorted(cell.role.items()):
            pin_net = netlist.pin_net(instance, pin)
            if pin_role in ("scan data", "scan enable"):
                scan_cells += 1
            if pin_role in ("D", "scan data", "scan enable") and pin_net is not None and pin_net not in came_from:
                others.append(f"{pin_text(pin, pin_role)} from {source(netlist, pin_net)}")
        lines.append(f"    not in this fan-out: {', '.join(others) if others else 'no data or scan pin'}")
    for register, role, synchronizer, _ in expected:
        if (register, role) not in reached and register in registers:
            failures.append(f"{port} does not reach the {role} pin of {register} ({synchronizer})")

    order = ["D", "reset", "set", "scan data", "scan enable", "clock", "gate enable", "test enable",
             "macro input", "other", "output port"]
    listed = ", ".join(f"{role} {roles[role]}" for role in order if roles[role])
    lines.append(f"{port}: {plural(len(endpoints), 'endpoint')}" + (f" ({listed})" if listed else "")
                 + f", {len(reached)} of the {len(expected)} that the RTL gives")
    if roles["scan data"] or roles["scan enable"]:
        lines.append("  scan: the port reaches a scan data or scan enable pin (listed above)")
    elif scan_cells:
        lines.append("  scan: no scan data or scan enable pin is reached. The scan mux is inside each flop, "
                     "and its scan data comes from the chain (listed above)")
    else:
        lines.append("  scan: the synchronizer flops have no scan pins in this netlist")
    return lines, failures, len(endpoints)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--module", default="sdi_link")
    options = parser.parse_args()

    try:
        cells = {}
        for path in options.liberty:
            found = liberty_cells(read_liberty(path), path)
            cells.update(found)
            print(f"liberty {path}: {len(found)} cells")
        modules = NetlistParser(options.netlist).modules()
        if options.module not in modules:
            raise Failure(f"{options.netlist} holds no module {options.module}")
        others = sorted(name for name in modules if name != options.module)
        if others:
            raise Failure(f"{options.netlist} holds other modules ({', '.join(others)}), only a flat netlist is read")
        netlist = Netlist(modules[options.module], cells)
    except Failure as error:
        print(f"FAIL {error}")
        print("async-pins FAIL: the netlist or a Liberty file could not be read")
        return 1

    kinds = Counter(cell.kind for cell in netlist.cell_of.values())
    print(f"netlist {options.netlist}: module {options.module}, {len(netlist.cell_of)} cells "
          f"({kinds['logic']} logic, {kinds['sequential']} sequential, {kinds['macro']} macros), every cell in the Liberty files")

    failures = []
    total = 0
    for port, expected in EXPECTED.items():
        lines, port_failures, count = check_port(netlist, port, expected)
        for line in lines:
            print(line)
        failures += port_failures
        total += count
    for failure in failures:
        print(f"FAIL {failure}")
    ports = " and ".join(EXPECTED)
    if failures:
        print(f"async-pins FAIL: {plural(len(failures), 'fault')} on {ports}")
        return 1
    print(f"async-pins PASS: {ports} reach {total} pins, each on the synchronizer that the RTL gives it")
    return 0


if __name__ == "__main__":
    sys.exit(main())
