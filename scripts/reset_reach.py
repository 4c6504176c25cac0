#!/usr/bin/env python3
# usage: scripts/reset_reach.py --top NETLIST --partition NETLIST --liberty LIB [--liberty LIB ...]
#                               --exemptions FILE [--exemptions FILE ...] [--resets NAME ...]

import argparse
import itertools
import os
import re
import sys
import time
from collections import Counter, deque

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from async_pins import Failure, NetlistParser, plural, read_liberty  # noqa: E402

TOP = "badajoz"
PARTITION = "sdi_link"
RESETS = ["core_rst_n", "ring_rst_n", "link0_rst_n", "link1_rst_n", "link2_rst_n", "link3_rst_n"]
FUNCTIONAL = {"scan_en": 0, "test_mode": 0}


# liberty functions

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[!'*&+|^()])")


def parse_function(text, where):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = FUNCTION_TOKEN.match(text, position)
        if not match:
            raise Failure(f"{where}: unparsed function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "(":
            node = either()
            if take() != ")":
                raise Failure(f"{where}: unbalanced function '{text}'")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token is not None and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Failure(f"{where}: unparsed function '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def product():
        node = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, primary())
        return node

    def exclusive():
        node = product()
        while peek() == "^":
            take()
            node = ("xor", node, product())
        return node

    def either():
        node = exclusive()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, exclusive())
        return node

    tree = either()
    if index != len(tokens):
        raise Failure(f"{where}: unparsed function '{text}'")
    return tree


def function_pins(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(function_pins(node) for node in tree[1:]))


def evaluate(tree, values):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return tree[1]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left, right = evaluate(tree[1], values), evaluate(tree[2], values)
    if kind == "and":
        return left & right
    if kind == "or":
        return left | right
    return left ^ right


class Function:
    def __init__(self, tree):
        self.pins = sorted(function_pins(tree))
        self.table = {}
        for values in itertools.product((0, 1), repeat=len(self.pins)):
            self.table[values] = evaluate(tree, dict(zip(self.pins, values)))
        self.cache = {}

    # the pins that can still change the value, and the value if none can
    def under(self, constants):
        fixed = tuple(constants.get(pin) for pin in self.pins)
        if fixed in self.cache:
            return self.cache[fixed]
        rows = [values for values in self.table
                if all(known is None or known == value for known, value in zip(fixed, values))]
        live = set()
        for position, pin in enumerate(self.pins):
            if fixed[position] is not None:
                continue
            for values in rows:
                if values[position] == 0:
                    flipped = values[:position] + (1,) + values[position + 1:]
                    if self.table[values] != self.table[flipped]:
                        live.add(pin)
                        break
        results = {self.table[values] for values in rows}
        value = results.pop() if len(results) == 1 else None
        self.cache[fixed] = (live, value)
        return live, value


# liberty cells

class Cell:
    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.direction = {}
        self.functions = {}
        self.roles = {}
        self.next_state = None
        self.asynchronous = {}
        self.related_clock = {}

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]


def pin_bits(group, types, cell_name, path):
    if group.kind == "pin":
        return [group.arguments[0]]
    bus_type = types.get(group.attributes.get("bus_type"))
    if bus_type is None:
        raise Failure(f"{path}: bus {group.arguments[0]} of {cell_name} has no type")
    first, last = int(bus_type["bit_from"]), int(bus_type["bit_to"])
    step = -1 if first >= last else 1
    return [f"{group.arguments[0]}[{index}]" for index in range(first, last + step, step)]


def related_clocks(group):
    found = set()
    for inner in group.groups:
        if inner.kind == "timing" and inner.attributes.get("timing_type", "").startswith(("setup", "hold")):
            found.add(inner.attributes.get("related_pin"))
        found |= related_clocks(inner)
    return found


def liberty_cells(library, path):
    types = {group.arguments[0]: group.attributes for group in library.children("type")}
    cells = {}
    for group in library.children("cell"):
        name = group.arguments[0]
        local_types = dict(types)
        for inner in group.children("type"):
            local_types[inner.arguments[0]] = inner.attributes
        storage = [inner for inner in group.groups if inner.kind in ("ff", "latch", "ff_bank", "latch_bank")]
        if group.children("memory") or group.attributes.get("is_macro_cell") == "true":
            kind = "macro"
        elif "clock_gating_integrated_cell" in group.attributes:
            kind = "gate"
        elif storage:
            kind = "register"
        elif group.children("statetable"):
            kind = "unsupported"
        else:
            kind = "logic"
        cell = Cell(name, kind)
        where = f"{path}: {name}"

        pins = group.children("pin") + group.children("bus")
        for pin in pins:
            direction = pin.attributes.get("direction")
            if direction not in ("input", "output", "inout", "internal"):
                raise Failure(f"{where}: pin {pin.arguments[0]} has direction {direction}")
            if direction == "internal":
                continue
            for bit in pin_bits(pin, local_types, name, path):
                cell.direction[bit] = direction
                if kind == "macro" and direction == "input":
                    clocks = related_clocks(pin)
                    if len(clocks) > 1:
                        raise Failure(f"{where}: pin {bit} is timed against {', '.join(sorted(clocks))}")
                    cell.related_clock[bit] = clocks.pop() if clocks else None
                    if pin.attributes.get("clock") == "true":
                        cell.roles[bit] = "clock"
        if kind == "logic":
            for pin in group.children("pin"):
                if pin.attributes.get("direction") != "output":
                    continue
                if "function" in pin.attributes:
                    cell.functions[pin.arguments[0]] = Function(parse_function(pin.attributes["function"], where))
                else:
                    raise Failure(f"{where}: output {pin.arguments[0]} has no function")
                if "three_state" in pin.attributes:
                    cell.kind = "unsupported"
        if kind == "register":
            if len(storage) != 1 or storage[0].kind not in ("ff", "latch"):
                raise Failure(f"{where}: {len(storage)} storage groups")
            state = storage[0]
            variables = set(state.arguments)
            if state.kind == "ff":
                clock, data = state.attributes.get("clocked_on"), state.attributes.get("next_state")
                if state.attributes.get("clocked_on_also"):
                    raise Failure(f"{where}: clocked_on_also is not handled")
            else:
                clock, data = state.attributes.get("enable"), state.attributes.get("data_in")
            if not clock or not data:
                raise Failure(f"{where}: storage without clock or data")
            for pin in function_pins(parse_function(clock, where)):
                cell.roles[pin] = "clock"
            cell.next_state = Function(parse_function(data, where))
            for pin in cell.next_state.pins:
                cell.roles[pin] = "data"
            for key in ("clear", "preset"):
                if state.attributes.get(key):
                    function = Function(parse_function(state.attributes[key], where))
                    cell.asynchronous[key] = function
                    for pin in function.pins:
                        cell.roles[pin] = key
            for pin in group.children("pin"):
                if pin.attributes.get("direction") != "output":
                    continue
                names = function_pins(parse_function(pin.attributes.get("function", "0"), where))
                if not names or not names <= variables:
                    raise Failure(f"{where}: output {pin.arguments[0]} is not a state output")
        if kind == "gate":
            for pin in group.children("pin"):
                attributes = pin.attributes
                if attributes.get("clock_gate_clock_pin") == "true" or attributes.get("clock") == "true":
                    cell.roles[pin.arguments[0]] = "clock"
                elif attributes.get("clock_gate_enable_pin") == "true":
                    cell.roles[pin.arguments[0]] = "gate enable"
                elif attributes.get("clock_gate_test_pin") == "true":
                    cell.roles[pin.arguments[0]] = "test enable"
        for pin, direction in cell.direction.items():
            if direction == "inout":
                cell.kind = "unsupported"
            elif direction == "input" and kind in ("register", "gate") and pin not in cell.roles:
                raise Failure(f"{where}: input {pin} has no role")
        if kind == "logic" and not cell.outputs():
            cell.kind = "passive"
        cells[name] = cell
    if not cells:
        raise Failure(f"{path}: no cell")
    return cells


# netlists

class Parser(NetlistParser):
    # constant bits keep their value, most significant first
    def expression(self):
        kind, value, line = self.items[self.position]
        if kind == "constant":
            self.take()
            if "'" not in value:
                raise Failure(f"{self.path}:{line}: unsized constant {value}")
            width, digits = value.split("'")
            digits = digits.lstrip("sS")
            base = {"b": 2, "o": 8, "d": 10, "h": 16}[digits[0].lower()]
            if re.search(r"[xXzZ?]", digits):
                raise Failure(f"{self.path}:{line}: constant {value} is not two-valued")
            number = int(digits[1:].replace("_", ""), base)
            width = int(width)
            return [("const", (number >> bit) & 1) for bit in range(width - 1, -1, -1)]
        return super().expression()


def read_module(path, name):
    modules = Parser(path).modules()
    if name not in modules:
        raise Failure(f"{path} holds no module {name}")
    others = sorted(other for other in modules if other != name)
    if others:
        raise Failure(f"{path} holds other modules ({', '.join(others)}), only a flat netlist is read")
    return modules[name]


def module_bits(module, term):
    if term[0] == "const":
        return [term]
    if term[1] not in module.declared:
        raise Failure(f"{module.name}: net {term[1]} is used but not declared")
    if term[0] == "net":
        return module.bits(term[1])
    return [(term[1], term[2])]


class Design:
    def __init__(self, top, partition, cells):
        self.cells = cells
        self.parent = {}
        self.instances = {}
        self.port_key = {}
        pin_terms = {}
        self.tied = {}

        def scoped(scope, module, expression):
            bits = []
            for term in expression:
                for bit in module_bits(module, term):
                    bits.append(bit if bit[0] == "const" else (scope,) + bit)
            return bits

        def load(scope, module):
            for left, right in module.assigns:
                for a, b in zip(scoped(scope, module, left), scoped(scope, module, right)):
                    if a[0] == "const":
                        raise Failure(f"{module.name}: assignment to a constant")
                    if b[0] == "const":
                        self.tied[a] = b[1]
                    else:
                        self.union(a, b)
            for cell_name, name, pins, line in module.instances:
                full = scope + name
                if cell_name == PARTITION and scope == "" and partition is not None:
                    inner = f"{name}/"
                    for pin, expression in pins:
                        if pin not in partition.direction:
                            raise Failure(f"line {line}: {name} has no port {pin} in the {PARTITION} netlist")
                        outer_bits = scoped(scope, module, expression)
                        inner_bits = [(inner,) + bit for bit in partition.bits(pin)]
                        if len(outer_bits) != len(inner_bits):
                            raise Failure(f"line {line}: {name} port {pin} has {len(outer_bits)} bits, "
                                          f"the partition has {len(inner_bits)}")
                        for outer, bit in zip(outer_bits, inner_bits):
                            if outer[0] == "const":
                                self.tied[bit] = outer[1]
                            else:
                                self.union(outer, bit)
                    load(inner, partition)
                    continue
                cell = cells.get(cell_name)
                if cell is None:
                    raise Failure(f"{module.name} line {line}: cell {cell_name} ({full}) is not in the Liberty files")
                if cell.kind == "unsupported":
                    raise Failure(f"{module.name} line {line}: {full} is a {cell_name}, which is not handled "
                                  "(three-state, inout or a state table other than a clock gate)")
                connections = []
                for pin, expression in pins:
                    bits = scoped(scope, module, expression)
                    if not bits:
                        continue
                    names = [pin] if pin in cell.direction else [bit for bit in cell.direction
                                                                 if bit.startswith(pin + "[")]
                    if not names:
                        raise Failure(f"{module.name} line {line}: {cell_name} {full} has no pin {pin}")
                    if len(names) != len(bits):
                        raise Failure(f"{module.name} line {line}: {full} pin {pin} has {len(bits)} bits, "
                                      f"{cell_name} has {len(names)}")
                    connections += list(zip(names, bits))
                self.instances[full] = cell
                pin_terms[full] = connections

        load("", top)
        self.top = top
        for port in top.ports:
            for bit in top.bits(port):
                self.port_key[("",) + bit] = (port, bit[1])

        # nets
        self.net_of = {}
        self.loads = {}
        self.drivers = {}
        self.constant = {}
        self.pin_constant = {}
        for instance, connections in pin_terms.items():
            cell = self.instances[instance]
            for pin, bit in connections:
                if bit[0] == "const":
                    self.pin_constant[(instance, pin)] = bit[1]
                    continue
                net = self.root(bit)
                self.net_of[(instance, pin)] = net
                if cell.direction[pin] == "output":
                    self.drivers.setdefault(net, []).append((instance, pin))
                else:
                    self.loads.setdefault(net, []).append((instance, pin))
        for bit, value in self.tied.items():
            self.constant[self.root(bit)] = value
        self.port_net = {}
        self.net_port = {}
        self.output_nets = {}
        for key, (port, index) in self.port_key.items():
            net = self.root(key)
            name = port if index is None else f"{port}[{index}]"
            self.port_net[name] = net
            if top.direction.get(port) == "input":
                self.net_port.setdefault(net, name)
            else:
                self.output_nets.setdefault(net, []).append(name)
        self.clock_ports = {name for name in self.port_net if top.direction.get(name) == "input"}

    def find(self, key):
        while key in self.parent:
            key = self.parent[key]
        return key

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[ra] = rb

    def root(self, key):
        found = self.find(key)
        while key in self.parent and self.parent[key] != found:
            self.parent[key], key = found, self.parent[key]
        return found

    def pin_net(self, instance, pin):
        return self.net_of.get((instance, pin))

    def pin_value(self, instance, pin):
        if (instance, pin) in self.pin_constant:
            return self.pin_constant[(instance, pin)]
        net = self.net_of.get((instance, pin))
        return self.constant.get(net) if net is not None else None

    def pin_constants(self, instance, pins):
        found = {}
        for pin in pins:
            value = self.pin_value(instance, pin)
            if value is not None:
                found[pin] = value
        return found

    # func mode: scan_en and test_mode low, tie cells and constant pins forward through logic
    def propagate_constants(self):
        for name, value in FUNCTIONAL.items():
            if name not in self.port_net:
                raise Failure(f"{TOP} has no port {name}")
            self.constant[self.port_net[name]] = value
        pending = deque(instance for instance, cell in self.instances.items() if cell.kind == "logic")
        queued = set(pending)
        while pending:
            instance = pending.popleft()
            queued.discard(instance)
            cell = self.instances[instance]
            for output, function in cell.functions.items():
                net = self.pin_net(instance, output)
                if net is None or net in self.constant:
                    continue
                _, value = function.under(self.pin_constants(instance, function.pins))
                if value is None:
                    continue
                self.constant[net] = value
                for load, _ in self.loads.get(net, []):
                    if self.instances[load].kind == "logic" and load not in queued:
                        queued.add(load)
                        pending.append(load)

    def live_outputs(self, instance, pin):
        cell = self.instances[instance]
        outputs = []
        for output, function in cell.functions.items():
            if pin in function.pins:
                live, _ = function.under(self.pin_constants(instance, function.pins))
                if pin in live:
                    outputs.append(output)
        return outputs

    # the role that a pin has in func mode, None where the constants mask it
    def live_role(self, instance, pin):
        cell = self.instances[instance]
        role = cell.roles.get(pin)
        if cell.kind == "register":
            if role == "data":
                live, _ = cell.next_state.under(self.pin_constants(instance, cell.next_state.pins))
                return "data" if pin in live else None
            if role in ("clear", "preset"):
                function = cell.asynchronous[role]
                live, _ = function.under(self.pin_constants(instance, function.pins))
                return role if pin in live else None
            return role
        if cell.kind == "gate":
            return role
        if cell.kind == "macro":
            return role or "macro input"
        return None


def register_name(instance):
    scope, _, name = instance.rpartition("/")
    name = name.split("$", 1)[0] if not name.startswith("$") else name
    return f"{scope}/{name}" if scope else name


# clock of a register or macro pin, traced back to a top port

class Clocks:
    def __init__(self, design):
        self.design = design
        self.cache = {}

    def of_net(self, net):
        design = self.design
        seen = []
        result = None
        for _ in range(500):
            if net in self.cache:
                result = self.cache[net]
                break
            seen.append(net)
            if net in design.net_port:
                result = design.net_port[net]
                break
            if net in design.constant:
                result = f"constant {design.constant[net]}"
                break
            drivers = design.drivers.get(net, [])
            if len(drivers) != 1:
                result = f"no single driver ({len(drivers)})"
                break
            instance, pin = drivers[0]
            cell = design.instances[instance]
            if cell.kind == "gate":
                clock_pins = [name for name, role in cell.roles.items() if role == "clock"]
                net = design.pin_net(instance, clock_pins[0])
            elif cell.kind == "logic":
                function = cell.functions[pin]
                live, _ = function.under(design.pin_constants(instance, function.pins))
                if len(live) != 1:
                    result = f"unresolved at {instance} ({cell.name})"
                    break
                net = design.pin_net(instance, next(iter(live)))
            else:
                result = f"register {register_name(instance)}"
                break
        else:
            result = "a loop"
        for net in seen:
            self.cache[net] = result
        return result

    def of_pin(self, instance, pin=None):
        design = self.design
        cell = design.instances[instance]
        if cell.kind == "macro":
            clock_pin = cell.related_clock.get(pin) if pin else None
            if clock_pin is None:
                return "no clock"
        else:
            clock_pins = [name for name, role in cell.roles.items() if role == "clock"]
            clock_pin = clock_pins[0]
        net = design.pin_net(instance, clock_pin)
        if net is None:
            value = design.pin_value(instance, clock_pin)
            return f"constant {value}" if value is not None else "unconnected"
        return self.of_net(net)


# reach of one reset

class Reach:
    def __init__(self, design, reset):
        self.design = design
        self.reset = reset
        self.came_from = {}
        self.cleared = {}
        self.endpoints = []
        self.outputs = []
        self.masked = Counter()
        start = design.port_net[reset]
        self.came_from[start] = None
        pending = deque([start])
        while pending:
            net = pending.popleft()
            self.outputs += design.output_nets.get(net, [])
            for instance, pin in design.loads.get(net, []):
                cell = design.instances[instance]
                if cell.kind == "passive":
                    continue
                if cell.kind == "logic":
                    for output in design.live_outputs(instance, pin):
                        self.step(instance, pin, net, output, pending)
                    continue
                role = design.live_role(instance, pin)
                if role is None:
                    self.masked[pin] += 1
                elif role in ("clear", "preset"):
                    if instance not in self.cleared:
                        self.cleared[instance] = (pin, net)
                        for output in cell.outputs():
                            self.step(instance, pin, net, output, pending)
                else:
                    self.endpoints.append((instance, pin, role, net))

    def step(self, instance, pin, net, output, pending):
        output_net = self.design.pin_net(instance, output)
        if output_net is not None and output_net not in self.came_from:
            self.came_from[output_net] = (instance, pin, net)
            pending.append(output_net)

    # the register that launches the path to a net, and the registers cleared ahead of it
    def origin(self, net):
        launch = None
        chain = []
        while self.came_from.get(net) is not None:
            instance, pin, previous = self.came_from[net]
            if instance in self.cleared and self.cleared[instance][1] == previous:
                if launch is None:
                    launch = instance
                else:
                    chain.append(instance)
            net = previous
        return launch, list(reversed(chain))


# synchronizer first stage: a register, not cleared by the reset, whose data
# pin is driven through buffers and inverters alone by an input port, by a
# register on another clock or by a reset flag (a register with a constant data
# input, so that only its clear or set moves it), and whose outputs drive,
# again through buffers and inverters alone, nothing but the data pins of
# registers on its own clock

def single_input(design, instance):
    cell = design.instances[instance]
    return cell.kind == "logic" and len(cell.functions) == 1 and len(function_inputs(design, instance)) == 1


def reset_flag(design, instance):
    next_state = design.instances[instance].next_state
    live, _ = next_state.under(design.pin_constants(instance, next_state.pins))
    return not live


def first_stage(design, clocks, instance, pin):
    cell = design.instances[instance]
    if cell.kind != "register":
        return None
    clock = clocks.of_pin(instance)
    if clock not in design.clock_ports:
        return None

    net = design.pin_net(instance, pin)
    for _ in range(100):
        if net in design.net_port:
            break
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            return None
        driver, _ = drivers[0]
        if single_input(design, driver):
            net = design.pin_net(driver, function_inputs(design, driver).pop())
            continue
        if design.instances[driver].kind != "register":
            return None
        if clocks.of_pin(driver) == clock and not reset_flag(design, driver):
            return None
        break
    else:
        return None

    seconds = set()
    pending = [design.pin_net(instance, output) for output in cell.outputs()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        if net in design.output_nets:
            return None
        for load, load_pin in design.loads.get(net, []):
            load_cell = design.instances[load]
            if load_cell.kind == "passive":
                continue
            if load_cell.kind == "logic":
                outputs = design.live_outputs(load, load_pin)
                if not outputs:
                    continue
                if not single_input(design, load):
                    return None
                pending += [design.pin_net(load, output) for output in outputs]
                continue
            role = design.live_role(load, load_pin)
            if role is None:
                continue
            if role != "data" or load == instance or load_cell.kind != "register":
                return None
            if clocks.of_pin(load) != clock:
                return None
            seconds.add(load)
    return sorted(seconds) or None


def function_inputs(design, instance):
    cell = design.instances[instance]
    live = set()
    for function in cell.functions.values():
        found, _ = function.under(design.pin_constants(instance, function.pins))
        live |= found
    return live


# registers and macro clock pins behind a clock gate, through buffers, logic
# and further gates

def behind_gate(design, gate):
    cell = design.instances[gate]
    found = []
    pending = [design.pin_net(gate, output) for output in cell.outputs()]
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        for load, pin in design.loads.get(net, []):
            load_cell = design.instances[load]
            if load_cell.kind == "logic":
                pending += [design.pin_net(load, output) for output in design.live_outputs(load, pin)]
            elif load_cell.kind == "gate" and load_cell.roles.get(pin) == "clock":
                pending += [design.pin_net(load, output) for output in load_cell.outputs()]
            elif load_cell.roles.get(pin) == "clock":
                found.append((load, pin))
    return found


# a gate enable passes where a pulse that the gate cuts short reaches only
# registers that the reset is clearing or that have no reset, and macros
# whose inputs on that clock are exempt for the reset
def gate_hazards(design, reach, gate, exemptions):
    hazards = []
    for instance, clock_pin in behind_gate(design, gate):
        cell = design.instances[instance]
        name = register_name(instance)
        if cell.kind == "macro":
            pins = [pin for pin, clock in cell.related_clock.items() if clock == clock_pin]
            covering = [next((item for item in exemptions if item.matches(reach.reset, name, pin)), None) for pin in pins]
            if not all(covering):
                hazards.append(name)
            else:
                for item in covering:
                    item.matched += 1
        elif instance not in reach.cleared:
            asynchronous = [pin for pin, role in cell.roles.items() if role in ("clear", "preset")]
            if any(design.pin_value(instance, pin) is None for pin in asynchronous):
                hazards.append(name)
    return sorted(set(hazards))


# exemptions

# brackets in a pattern are literal, as register names hold bit and generate indices
def pattern(text):
    return re.compile("".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in text) + "$")


class Exemption:
    def __init__(self, line, reset, endpoint, pin, reason):
        self.line = line
        self.text = f"{reset} {endpoint} {pin}"
        self.reset = pattern(reset)
        self.endpoint = pattern(endpoint)
        self.pin = pattern(pin)
        self.reason = reason
        self.matched = 0

    def matches(self, reset, register, pin):
        return bool(self.reset.match(reset) and self.endpoint.match(register) and self.pin.match(pin))


def read_exemptions(path):
    exemptions = []
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Failure(f"cannot read {path}: {error.strerror}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split(None, 3)
        if len(fields) < 4 or len(fields[3]) < 20:
            raise Failure(f"{path}:{number}: an exemption is a reset, a register, a pin and a written reason")
        exemptions.append(Exemption(f"{path}:{number}", *fields))
    return exemptions


NOT_COVERED = [
    "reset release, which the reset synchronizers and the recovery and removal checks of STA cover",
    "test mode (scan_en or test_mode high)",
    "whether a bus that passes bit by bit through synchronizers stays coherent when a reset clears its source",
    "paths that leave at an output port of the top (listed above), whose far end is outside the block",
    "the function: a pin counts as reached even where the logic holds its register while the reset asserts",
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--exemptions", action="append", required=True)
    parser.add_argument("--resets", nargs="+", default=RESETS)
    options = parser.parse_args()
    started = time.time()

    try:
        cells = {}
        for path in options.liberty:
            found = liberty_cells(read_liberty(path), path)
            cells.update(found)
            print(f"liberty {path}: {len(found)} cells")
        top = read_module(options.top, TOP)
        partition = read_module(options.partition, PARTITION)
        stitched = [name for cell, name, _, _ in top.instances if cell == PARTITION]
        if not stitched:
            raise Failure(f"{options.top} has no instance of {PARTITION}")
        design = Design(top, partition, cells)
        design.propagate_constants()
        exemptions = [item for path in options.exemptions for item in read_exemptions(path)]
        for reset in options.resets:
            if top.direction.get(reset) != "input" or reset in top.ranges:
                raise Failure(f"{TOP} has no one-bit input port {reset}")
    except Failure as error:
        print(f"FAIL {error}")
        print("reset-reach FAIL: a netlist, a Liberty file or the exemptions could not be read")
        return 1

    kinds = Counter(cell.kind for cell in design.instances.values())
    print(f"top {options.top}: module {TOP}")
    print(f"partition {options.partition}: module {PARTITION}, stitched in at {', '.join(stitched)}")
    print(f"  {len(design.instances)} cells ({kinds['logic']} logic, {kinds['register']} registers, "
          f"{kinds['gate']} clock gates, {kinds['macro']} macros, {kinds['passive']} without outputs)")
    print(f"  func mode: {', '.join(f'{name} = {value}' for name, value in FUNCTIONAL.items())}, "
          f"{len(design.constant)} constant nets with the tie cells")
    print(f"exemptions: {len(exemptions)} from {', '.join(options.exemptions)}")
    print("rule: a register data pin, clock gate enable or macro input that a reset reaches through logic, "
          "from its port or from a register that it clears or sets asynchronously, passes if the same reset "
          "also clears or sets that register asynchronously, or if it is a synchronizer first stage: a register "
          "whose data pin an input port, a register on another clock or a reset flag (a register with a constant "
          "data input) drives through buffers and inverters alone, and whose outputs drive nothing but data pins "
          "of registers on its own clock, again through buffers and inverters alone. A clock gate enable passes if every register behind the gate is "
          "cleared by the same reset or has no reset, and every macro behind it has its inputs on that clock "
          "exempt for the reset. Anything else fails unless an exemption names it")

    clocks = Clocks(design)
    failures = []
    stages = {}
    summary = []
    for reset in options.resets:
        reach = Reach(design, reset)
        counts = Counter()
        accepted = []
        gates = []
        for instance, pin, role, net in sorted(reach.endpoints):
            register = register_name(instance)
            clock = clocks.of_pin(instance, pin)
            if instance in reach.cleared:
                counts["cleared"] += 1
                continue
            if role == "data":
                if (instance, pin) not in stages:
                    stages[(instance, pin)] = first_stage(design, clocks, instance, pin)
                if stages[(instance, pin)]:
                    counts["synchronizer"] += 1
                    seconds = ", ".join(register_name(item) for item in stages[(instance, pin)])
                    accepted.append(f"{register} {pin} on {clock} (second stage {seconds})")
                    continue
            hazards = []
            if role == "gate enable":
                hazards = gate_hazards(design, reach, instance, exemptions)
                if not hazards:
                    counts["gate"] += 1
                    gates.append(f"{register} {pin} on {clock}")
                    continue
            exemption = next((item for item in exemptions if item.matches(reset, register, pin)), None)
            if exemption:
                exemption.matched += 1
                counts["exempt"] += 1
                continue
            counts["fail"] += 1
            launch, chain = reach.origin(net)
            via = f" (cleared through {', '.join(register_name(item) for item in chain)})" if chain else ""
            what = "" if role == "data" else f" ({role})"
            behind = ""
            if hazards:
                listed = ", ".join(hazards[:3]) + (f" and {len(hazards) - 3} more" if len(hazards) > 3 else "")
                behind = f", behind the gate {listed}"
            failures.append(f"{reset}: {register} {pin}{what}, clock {clock}, "
                            f"from {register_name(launch) if launch else 'port ' + reset}{via}{behind}")
        summary.append((reset, len(reach.cleared), len(reach.endpoints), counts))
        print(f"{reset}: synchronizer first stages: {', '.join(accepted) if accepted else 'none'}")
        print(f"{reset}: clock gate enables with nothing at risk behind them: {', '.join(gates) if gates else 'none'}")
        outputs = Counter(name.split("[", 1)[0] for name in set(reach.outputs))
        listed = ", ".join(name if number == 1 else f"{name} ({number} bits)" for name, number in sorted(outputs.items()))
        print(f"{reset}: output ports reached: {listed or 'none'}")
        masked = ", ".join(f"{role} {number}" for role, number in sorted(reach.masked.items()))
        if masked:
            print(f"{reset}: pins that func mode masks: {masked}")

    for exemption in exemptions:
        if not exemption.matched:
            failures.append(f"exemption {exemption.line} ({exemption.text}) matches no endpoint")
    for failure in failures:
        print(f"FAIL {failure}")
    print("reset        cleared   reached  on-cleared  synchronizer  gate  exempt  failing")
    for reset, cleared, endpoints, counts in summary:
        print(f"{reset:<12} {cleared:>7} {endpoints:>9} {counts['cleared']:>11} {counts['synchronizer']:>13} "
              f"{counts['gate']:>5} {counts['exempt']:>7} {counts['fail']:>8}")
    for exemption in exemptions:
        print(f"exemption {exemption.line}: {exemption.text}, {plural(exemption.matched, 'pin')}")
    for text in NOT_COVERED:
        print(f"not covered: {text}")
    print(f"run time {time.time() - started:.0f} s")
    if failures:
        print(f"reset-reach FAIL: {plural(len(failures), 'failure')}")
        return 1
    print(f"reset-reach PASS: {len(options.resets)} resets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
