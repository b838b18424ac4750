#!/usr/bin/env python3
# ===========================================================================
# scan_enable_proof.py   Scan enables held low in functional mode
# ===========================================================================

import argparse
import os
import re
import sys
import threading
import time
from pathlib import Path

KIT = Path(os.environ.get("PDK_ROOT", "/nonexistent")) / "ihp-sg13g2" / "libs.ref"
LIBERTY = [
    KIT / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib",
    KIT / "sg13g2_io" / "lib" / "sg13g2_io_typ_1p2V_3p3V_25C.lib",
]

TEST_PINS = ("scan_en", "scan_mode")
SCAN_IN = re.compile(r"^scan_in\[\d+\]$")
SCAN_OUT = re.compile(r"^scan_out\[\d+\]$")
REPORT_LIMIT = 10

X = "x"


class CheckError(Exception):
    pass


def need_file(path, what):
    if not Path(path).is_file():
        raise CheckError(f"{what} {path} does not exist")
    return Path(path)


# ---------------------------------------------------------------------------
# Three-valued logic
# ---------------------------------------------------------------------------
def invert(value):
    return X if value == X else 1 - value


def conjunction(values):
    if 0 in values:
        return 0
    return X if X in values else 1


def disjunction(values):
    if 1 in values:
        return 1
    return X if X in values else 0


def exclusive(values):
    if X in values:
        return X
    return sum(values) % 2


# ---------------------------------------------------------------------------
# Liberty functions
# ---------------------------------------------------------------------------
# Inversion binds first, then XOR, then AND (also written as a space), then
# OR, as the Liberty reference gives them.
EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\].]*|[01]|[!'()^*&+|])")


class Expression:
    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        while position < len(text):
            if text[position:].strip() == "":
                break
            match = EXPRESSION_TOKEN.match(text, position)
            if match is None:
                raise CheckError(f"function \"{text}\" cannot be read at column {position}")
            self.tokens.append(match.group(1))
            position = match.end()
        self.position = 0
        self.tree = self.parse_or()
        if self.position != len(self.tokens):
            raise CheckError(f"function \"{text}\" cannot be read")
        del self.tokens

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def parse_or(self):
        terms = [self.parse_and()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_and(self):
        factors = [self.parse_xor()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
            elif token is None or token in ("+", "|", ")"):
                break
            factors.append(self.parse_xor())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def parse_xor(self):
        operands = [self.parse_not()]
        while self.peek() == "^":
            self.take()
            operands.append(self.parse_not())
        return operands[0] if len(operands) == 1 else ("xor", operands)

    def parse_not(self):
        if self.peek() == "!":
            self.take()
            return ("not", self.parse_not())
        node = self.parse_atom()
        while self.peek() == "'":
            self.take()
            node = ("not", node)
        return node

    def parse_atom(self):
        token = self.take()
        if token == "(":
            node = self.parse_or()
            if self.take() != ")":
                raise CheckError(f"function \"{self.text}\" has an open parenthesis")
            return node
        if token in ("0", "1"):
            return ("const", int(token))
        if token is None or not re.match(r"[A-Za-z_]", token):
            raise CheckError(f"function \"{self.text}\" cannot be read near {token}")
        return ("pin", token)

    def names(self, node=None):
        node = self.tree if node is None else node
        kind, body = node
        if kind == "pin":
            return {body}
        if kind == "const":
            return set()
        if kind == "not":
            return self.names(body)
        return set().union(*(self.names(part) for part in body))

    def evaluate(self, values, node=None):
        node = self.tree if node is None else node
        kind, body = node
        if kind == "pin":
            return values[body]
        if kind == "const":
            return body
        if kind == "not":
            return invert(self.evaluate(values, body))
        results = [self.evaluate(values, part) for part in body]
        return {"and": conjunction, "or": disjunction, "xor": exclusive}[kind](results)


# ---------------------------------------------------------------------------
# Liberty reader
# ---------------------------------------------------------------------------
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|/\*.*?\*/|\\\s*\n|[{}();:,]|[^\s{}();:,"\\]+', re.S)
SEQUENTIAL_GROUPS = ("ff", "latch", "ff_bank", "latch_bank", "statetable")


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def read_liberty_tree(path):
    tokens = [token for token in LIBERTY_TOKEN.findall(path.read_text())
              if not token.startswith("/*") and not token.startswith("\\")]
    root = Group("root", [])
    stack = [root]
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            stack.pop()
            if not stack:
                raise CheckError(f"{path}: unbalanced braces")
            index += 1
            continue
        if token == ";":
            index += 1
            continue
        name = token
        following = tokens[index + 1] if index + 1 < len(tokens) else None
        if following == ":":
            end = index + 2
            while end < len(tokens) and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[name] = " ".join(tokens[index + 2:end]).strip('"')
            index = end
        elif following == "(":
            end = tokens.index(")", index + 2)
            arguments = [argument.strip('"') for argument in tokens[index + 2:end] if argument != ","]
            if end + 1 < len(tokens) and tokens[end + 1] == "{":
                group = Group(name, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                index = end + 2
            else:
                index = end + 1
        else:
            raise CheckError(f"{path}: cannot read the statement at \"{name} {following}\"")
    if len(stack) != 1:
        raise CheckError(f"{path}: unbalanced braces")
    return root


class Cell:
    def __init__(self, group):
        self.name = group.arguments[0]
        self.inputs = set()
        self.outputs = {}
        self.tristate = {}
        self.captured = set()
        self.sequential = False
        self.scan_in = None
        self.scan_enable = None

        for pin in group.children("pin"):
            name = pin.arguments[0]
            direction = pin.attributes.get("direction", "").strip('"')
            if direction in ("input", "inout"):
                self.inputs.add(name)
            if direction in ("output", "inout"):
                function = pin.attributes.get("function")
                self.outputs[name] = Expression(function.strip('"')) if function else None
                if "three_state" in pin.attributes:
                    self.tristate[name] = Expression(pin.attributes["three_state"].strip('"'))

        for kind in SEQUENTIAL_GROUPS:
            for state in group.children(kind):
                self.sequential = True
                for attribute in ("next_state", "data_in"):
                    if attribute in state.attributes:
                        self.captured |= Expression(state.attributes[attribute].strip('"')).names()

        for test in group.children("test_cell"):
            for pin in test.children("pin"):
                kind = pin.attributes.get("signal_type", "").strip('"')
                if kind == "test_scan_in":
                    self.scan_in = pin.arguments[0]
                elif kind == "test_scan_enable":
                    self.scan_enable = pin.arguments[0]

    @property
    def scan_flop(self):
        return self.sequential and self.scan_in is not None and self.scan_enable is not None


def read_liberty(paths):
    cells = {}
    for path in paths:
        for library in read_liberty_tree(need_file(path, "Liberty")).children("library"):
            for group in library.children("cell"):
                cell = Cell(group)
                cells[cell.name] = cell
    if not any(cell.scan_flop for cell in cells.values()):
        raise CheckError("no Liberty cell has a test_scan_enable pin")
    return cells


# ---------------------------------------------------------------------------
# Netlist reader
# ---------------------------------------------------------------------------
VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
CONSTANT = re.compile(r"(\d*)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = {}

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def constant_bits(token):
    width, base, digits = CONSTANT.match(token).groups()
    digits = digits.replace("_", "").lower()
    if base.lower() != "b":
        if any(digit in "xz" for digit in digits):
            raise CheckError(f"constant {token} cannot be read")
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base.lower()]))[2:]
    width = int(width) if width else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [("const", int(digit) if digit in "01" else X) for digit in digits]


class NetlistParser:
    def __init__(self, path):
        self.path = path
        text = path.read_text()
        text = re.sub(r"/\*.*?\*/|\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = VERILOG_TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None or (expected is not None and token != expected):
            raise CheckError(f"{self.path}: expected {expected} and found {token} "
                             f"at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek() != "[":
            return None
        self.take("[")
        high = int(self.take())
        self.take(":")
        low = int(self.take())
        self.take("]")
        return high, low

    def names(self):
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        return names

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                if self.peek() == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if CONSTANT.fullmatch(token):
            return constant_bits(token)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [("net", f"{token}[{index}]") for index in range(high, low + step, step)]
            self.take("]")
            return [("net", f"{token}[{high}]")]
        return [("net", bit) for bit in module.bits(token)]

    def instance(self, module, master):
        name = self.take()
        if name == "#":
            raise CheckError(f"{self.path}: parameterized instance of {master} is not expected")
        self.take("(")
        connections = {}
        while self.peek() != ")":
            self.take(".")
            pin = self.take()
            self.take("(")
            connections[pin] = [] if self.peek() == ")" else self.expression(module)
            self.take(")")
            if self.peek() == ",":
                self.take(",")
        self.take(")")
        self.take(";")
        module.instances[name] = (master, connections)

    def parse(self):
        modules = {}
        while self.peek() is not None:
            self.take("module")
            module = Module(self.take())
            self.take("(")
            while self.peek() != ")":
                token = self.take()
                if token != ",":
                    module.ports.append(token)
            self.take(")")
            self.take(";")
            while self.peek() != "endmodule":
                keyword = self.peek()
                if keyword in ("input", "output", "inout", "wire"):
                    self.take()
                    span = self.range()
                    for name in self.names():
                        if span is not None:
                            module.ranges[name] = span
                        if keyword != "wire":
                            module.directions[name] = keyword
                elif keyword == "assign":
                    self.take()
                    target = self.expression(module)
                    self.take("=")
                    source = self.expression(module)
                    self.take(";")
                    if len(target) != len(source):
                        raise CheckError(f"{self.path}: assign of {len(source)} bits to {len(target)}")
                    module.assigns += list(zip(target, source))
                elif keyword is None:
                    raise CheckError(f"{self.path}: module {module.name} has no endmodule")
                else:
                    self.instance(module, self.take())
            self.take("endmodule")
            modules[module.name] = module
        if not modules:
            raise CheckError(f"{self.path} holds no module")
        return modules


# ---------------------------------------------------------------------------
# Connectivity
# ---------------------------------------------------------------------------
class Design:
    def __init__(self, module, cells, blocks):
        self.module = module
        self.cells = cells
        self.blocks = blocks
        self.parent = {}
        self.drivers = {}
        self.sinks = {}
        self.ports = {}
        self.unknown = {}

        for target, source in module.assigns:
            if target[0] != "net":
                raise CheckError(f"{module.name}: assign to a constant")
            if source[0] == "net":
                self.join(target[1], source[1])

        for name in module.ports:
            direction = module.directions.get(name)
            if direction is None:
                raise CheckError(f"{module.name}: port {name} has no direction")
            for bit in module.bits(name):
                net = self.find(bit)
                self.ports[bit] = direction
                if direction == "input":
                    self.drive(net, ("port", bit))
                else:
                    self.sinks.setdefault(net, []).append(("port", bit))

        for target, source in module.assigns:
            if source[0] == "const":
                self.drive(self.find(target[1]), ("const", source[1]))

        for name, (master, connections) in module.instances.items():
            for pin, bits in connections.items():
                pins = self.pin_bits(name, master, pin, len(bits))
                for pin_bit, (kind, value) in zip(pins, bits):
                    direction = self.direction(master, pin_bit)
                    if kind == "const":
                        continue
                    net = self.find(value)
                    if direction == "unknown":
                        self.unknown.setdefault(net, name)
                    if direction == "output":
                        self.drive(net, ("pin", name, pin_bit))
                    else:
                        self.sinks.setdefault(net, []).append(("pin", name, pin_bit))

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while net != root:
            self.parent[net], net = root, self.parent.get(net, net)
        return root

    def drive(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise CheckError(f"{self.module.name}: net {net} has two drivers, "
                             f"{describe(self.drivers[net])} and {describe(driver)}")
        self.drivers[net] = driver

    def pin_bits(self, instance, master, pin, width):
        if master in self.blocks:
            block = self.blocks[master]
            if pin not in block.directions:
                raise CheckError(f"{instance}: {master} has no port {pin}")
            bits = block.bits(pin)
        elif master not in self.cells and width > 1:
            bits = [f"{pin}[{index}]" for index in range(width - 1, -1, -1)]
        else:
            bits = [pin]
        if len(bits) != width:
            raise CheckError(f"{instance}: {width} bits on {master} pin {pin} of {len(bits)}")
        return bits

    def direction(self, master, pin):
        if master in self.blocks:
            base = pin.split("[")[0]
            return self.blocks[master].directions[base]
        cell = self.cells.get(master)
        if cell is None:
            return "unknown"
        if pin in cell.outputs:
            return "output"
        return "input"

    def connection(self, instance, pin):
        master, connections = self.module.instances[instance]
        bits = connections.get(pin, [])
        if len(bits) != 1:
            return ("const", X)
        kind, value = bits[0]
        return ("const", value) if kind == "const" else ("net", self.find(value))


def describe(point):
    if point[0] == "pin":
        return f"{point[1]}/{point[2]}"
    return f"{point[0]} {point[1]}"


# ---------------------------------------------------------------------------
# Constant propagation
# ---------------------------------------------------------------------------
# Every input port other than the test pins is X, and so is every flop,
# latch, clock gate and lane output. A pin that comes out 0 is then 0 for
# every input and state. A cone that reaches a cell without a Liberty
# function fails instead.
class Propagation:
    def __init__(self, design, held_low):
        self.design = design
        self.held_low = held_low
        self.values = {}
        self.open = set()

    def of(self, connection):
        kind, value = connection
        return value if kind == "const" else self.net(value)

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.open:
            return X
        self.open.add(net)
        value = self.driven(net)
        self.open.discard(net)
        self.values[net] = value
        return value

    def driven(self, net):
        design = self.design
        driver = design.drivers.get(net)
        if driver is None and net in design.unknown:
            instance = design.unknown[net]
            raise CheckError(f"{net} is on {instance} ({design.module.instances[instance][0]}), "
                             f"which has no Liberty view")
        if driver is None:
            return X
        if driver[0] == "port":
            return 0 if driver[1] in self.held_low else X
        if driver[0] == "const":
            return driver[1]

        instance, pin = driver[1], driver[2]
        master = design.module.instances[instance][0]
        if master in design.blocks:
            return X
        cell = design.cells.get(master)
        if cell is None:
            raise CheckError(f"{instance} ({master}) drives {net} and has no Liberty view")
        if cell.sequential:
            return X
        function = cell.outputs.get(pin)
        if function is None:
            raise CheckError(f"{instance} ({master}) drives {net} from pin {pin}, "
                             f"which has no Liberty function")

        inputs = {}
        for name in function.names() | (cell.tristate[pin].names() if pin in cell.tristate else set()):
            if name not in cell.inputs:
                raise CheckError(f"{master} pin {pin} function names {name}, which is no input")
            inputs[name] = self.of(design.connection(instance, name))
        if pin in cell.tristate and cell.tristate[pin].evaluate(inputs) != 0:
            return X
        return function.evaluate(inputs)


# ---------------------------------------------------------------------------
# Scan data reach
# ---------------------------------------------------------------------------
# Data from a scan hop is followed through every combinational cell and
# through every register or latch that can capture it. It may end only on
# the scan input of a flop whose enable is proven 0, on an allowed port, on
# a block pin that the block's own proof covers, or on a cell without
# outputs (antenna diodes).
def scan_reach(design, starts, enables, allowed_ports, allowed_block_pins):
    ends = {"scan inputs": 0, "capturing registers": 0, "ports": set(), "block pins": 0}
    faults = []
    seen = set()
    queue = [design.find(net) for net in starts]

    while queue and len(faults) < REPORT_LIMIT:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)

        for sink in design.sinks.get(net, []):
            if sink[0] == "port":
                if allowed_ports.match(sink[1]):
                    ends["ports"].add(sink[1])
                else:
                    faults.append(f"reaches port {sink[1]}")
                continue

            instance, pin = sink[1], sink[2]
            master, connections = design.module.instances[instance]
            if master in design.blocks:
                if allowed_block_pins.match(pin):
                    ends["block pins"] += 1
                else:
                    faults.append(f"reaches block pin {instance}/{pin}")
                continue
            cell = design.cells.get(master)
            if cell is None:
                faults.append(f"reaches {instance}/{pin} of {master}, which has no Liberty view")
                continue
            if not cell.outputs:
                continue

            if cell.scan_flop and pin == cell.scan_in:
                if enables.get(instance) == 0:
                    ends["scan inputs"] += 1
                else:
                    faults.append(f"reaches {instance}/{pin}, whose scan enable is not proven 0")
                continue
            if cell.sequential:
                if pin not in cell.captured or (cell.scan_flop and pin == cell.scan_enable):
                    faults.append(f"reaches {instance}/{pin}, a control pin of {master}")
                    continue
                ends["capturing registers"] += 1

            for output in cell.outputs:
                target = connections.get(output, [])
                if len(target) == 1 and target[0][0] == "net":
                    queue.append(design.find(target[0][1]))

    ends["ports"] = len(ends["ports"])
    return ends, faults


# ---------------------------------------------------------------------------
# Levels
# ---------------------------------------------------------------------------
def prove_enables(design, propagation):
    enables = {}
    for instance, (master, connections) in design.module.instances.items():
        cell = design.cells.get(master)
        if cell is not None and cell.scan_flop:
            enables[instance] = propagation.of(design.connection(instance, cell.scan_enable))
    return enables


def failures(design, enables):
    faults = []
    for instance, value in sorted(enables.items()):
        if value != 0:
            master = design.module.instances[instance][0]
            faults.append(f"{instance}/{design.cells[master].scan_enable} is {value}")
    return faults


def prove_lane(path, cells):
    modules = NetlistParser(need_file(path, "lane netlist")).parse()
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, one is expected")
    module = next(iter(modules.values()))
    for pin in TEST_PINS:
        if module.directions.get(pin) != "input":
            raise CheckError(f"{module.name} has no input {pin}")

    design = Design(module, cells, {})
    enables = prove_enables(design, Propagation(design, set(TEST_PINS)))
    faults = failures(design, enables)

    starts = [bit for bit in design.ports if SCAN_IN.match(bit)]
    reach, reach_faults = scan_reach(design, starts, enables, SCAN_OUT, re.compile(r"^$"))
    faults += [f"{module.name} scan_in {fault}" for fault in reach_faults]

    print(f"{module.name:10s} scan flops {len(enables):5d}   scan enable 0 on "
          f"{sum(value == 0 for value in enables.values()):5d}")
    print(f"{module.name:10s} scan_in reaches {reach['scan inputs']} scan inputs, "
          f"{reach['capturing registers']} capturing registers, {reach['ports']} scan_out ports")
    if not enables:
        faults.append(f"{module.name} holds no scan flop")
    return module, faults


def prove_top(path, cells, lane):
    modules = NetlistParser(need_file(path, "top netlist")).parse()
    tops = [module for name, module in modules.items() if name != lane.name]
    if len(tops) != 1:
        raise CheckError(f"{path} holds {len(tops)} modules besides {lane.name}, one is expected")
    module = tops[0]
    for pin in TEST_PINS:
        if module.directions.get(pin) != "input":
            raise CheckError(f"{module.name} has no input {pin}")

    design = Design(module, cells, {lane.name: lane})
    propagation = Propagation(design, set(TEST_PINS))
    enables = prove_enables(design, propagation)
    faults = failures(design, enables)

    # Lane test pins
    lanes = sorted(name for name, (master, _) in module.instances.items() if master == lane.name)
    proven = 0
    for instance in lanes:
        for pin in TEST_PINS:
            value = propagation.of(design.connection(instance, pin))
            if value == 0:
                proven += 1
            else:
                faults.append(f"{instance}/{pin} is {value}")

    # Paths out of the lanes
    starts = []
    for instance in lanes:
        for pin, bits in module.instances[instance][1].items():
            if pin.startswith("scan_out"):
                starts += [value for kind, value in bits if kind == "net"]
    reach, reach_faults = scan_reach(design, starts, enables, SCAN_OUT, SCAN_IN)
    faults += [f"{module.name} lane scan_out {fault}" for fault in reach_faults]

    # Paths from the scan_in pads
    starts = [bit for bit in design.ports if SCAN_IN.match(bit)]
    heads, head_faults = scan_reach(design, starts, enables, SCAN_OUT, SCAN_IN)
    faults += [f"{module.name} scan_in {fault}" for fault in head_faults]

    # Drivers of scan_out
    tails, tail_faults = port_sources(design, SCAN_OUT)
    faults += tail_faults

    print(f"{module.name:10s} scan flops {len(enables):5d}   scan enable 0 on "
          f"{sum(value == 0 for value in enables.values()):5d}   lane test pins 0 on {proven} of "
          f"{len(lanes) * len(TEST_PINS)}")
    print(f"{module.name:10s} lane scan_out reaches {reach['scan inputs']} scan inputs, "
          f"{reach['capturing registers']} capturing registers, {reach['ports']} scan_out ports, "
          f"{reach['block pins']} lane scan_in pins")
    print(f"{module.name:10s} scan_in reaches {heads['scan inputs']} scan inputs, "
          f"{heads['capturing registers']} capturing registers, {heads['ports']} scan_out ports, "
          f"{heads['block pins']} lane scan_in pins")
    print(f"{module.name:10s} scan_out driven by {len(tails)} registers: "
          f"{', '.join(sorted(tails)[:2])}{', ...' if len(tails) > 2 else ''}")
    if not enables and not lanes:
        faults.append(f"{module.name} holds no scan flop and no lane")
    return faults


# Each scan_out port must be fed, through combinational cells and its pad,
# by registers whose outputs reach nothing but scan_out ports.
def port_sources(design, ports):
    sources, faults = set(), []
    for port in sorted(bit for bit in design.ports if ports.match(bit)):
        queue, seen = [design.find(port)], set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = design.drivers.get(net)
            if driver is None or driver[0] != "pin":
                faults.append(f"{port} is driven by {describe(driver) if driver else 'nothing'}")
                continue
            instance = driver[1]
            master = design.module.instances[instance][0]
            cell = design.cells.get(master)
            if cell is None:
                faults.append(f"{port} is driven by {instance} ({master}), which has no Liberty view")
            elif cell.sequential:
                sources.add(instance)
            else:
                for pin in sorted(cell.inputs):
                    connection = design.connection(instance, pin)
                    if connection[0] == "net":
                        queue.append(connection[1])

    for instance in sorted(sources):
        master, connections = design.module.instances[instance]
        outputs = [bits[0][1] for pin, bits in connections.items()
                   if pin in design.cells[master].outputs and len(bits) == 1 and bits[0][0] == "net"]
        reach, reach_faults = scan_reach(design, outputs, {}, ports, re.compile(r"^$"))
        if reach["scan inputs"] or reach["capturing registers"] or reach_faults:
            faults.append(f"scan_out register {instance} also feeds other logic")
    return sources, faults


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------
def prove(arguments):
    cells = read_liberty([Path(path) for path in arguments.liberty])
    lane, faults = prove_lane(Path(arguments.lane_netlist), cells)
    if arguments.top_netlist:
        faults += prove_top(Path(arguments.top_netlist), cells, lane)
    return faults


def main():
    parser = argparse.ArgumentParser(description="Scan enables held low with scan_en and scan_mode at 0")
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--liberty", nargs="+", default=[str(path) for path in LIBERTY])
    arguments = parser.parse_args()

    start = time.time()
    outcome = {}

    # Deep cones need more stack than the main thread has.
    def run():
        try:
            outcome["faults"] = prove(arguments)
        except CheckError as error:
            outcome["error"] = str(error)
        except Exception as error:
            outcome["error"] = f"{type(error).__name__}: {error}"

    sys.setrecursionlimit(200000)
    threading.stack_size(512 * 1024 * 1024)
    worker = threading.Thread(target=run)
    worker.start()
    worker.join()

    if "error" in outcome:
        print(f"ERROR {outcome['error']}")
        print("CHECK FAIL scan_enable")
        return 1
    faults = outcome.get("faults")
    if faults is None:
        print("ERROR the proof stopped without a result")
        print("CHECK FAIL scan_enable")
        return 1
    for fault in faults[:REPORT_LIMIT]:
        print(f"ERROR {fault}")
    if len(faults) > REPORT_LIMIT:
        print(f"ERROR ... {len(faults) - REPORT_LIMIT} more")
    print(f"NOTE run time {time.time() - start:.1f} s")
    if faults:
        print("CHECK FAIL scan_enable")
        return 1
    print("CHECK PASS scan_enable")
    return 0


if __name__ == "__main__":
    sys.exit(main())
