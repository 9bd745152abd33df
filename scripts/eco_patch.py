#!/usr/bin/env python3
# ECO functional patch

import argparse
import gzip
import hashlib
import json
import os
import re
import subprocess
import sys
import time

SIM_WORDS = 128
SIM_BITS = 64 * SIM_WORDS
SIM_MASK = (1 << SIM_BITS) - 1
CEC_ROUNDS = 20


class PatchError(Exception):
    pass


def progress(message):
    print(f"eco_patch: {message}", flush=True)


def read_text(path):
    if not os.path.isfile(path):
        raise PatchError(f"{path} not found")
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as stream:
        return stream.read()


# Liberty functions

FUNCTION_TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(.))")


def parse_function(text):
    tokens = []
    for match in FUNCTION_TOKEN.finditer(text):
        name, const, symbol = match.groups()
        if name:
            tokens.append(("name", name))
        elif const:
            tokens.append(("const", int(const)))
        elif symbol:
            tokens.append(("op", symbol))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else ("end", None)

    def take():
        nonlocal position
        token = peek()
        position += 1
        return token

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            return ("not", primary())
        if kind == "op" and value == "(":
            node = disjunction()
            if take() != ("op", ")"):
                raise PatchError(f"unbalanced parentheses in function {text!r}")
            node_out = node
        elif kind == "name":
            node_out = ("var", value)
        elif kind == "const":
            node_out = ("const", value)
        else:
            raise PatchError(f"cannot read function {text!r}")
        while peek() == ("op", "'"):
            take()
            node_out = ("not", node_out)
        return node_out

    def exclusive():
        node = primary()
        while peek() == ("op", "^"):
            take()
            node = ("xor", node, primary())
        return node

    def conjunction():
        node = exclusive()
        while True:
            kind, value = peek()
            if kind == "op" and value in "*&":
                take()
                node = ("and", node, exclusive())
            elif kind in ("name", "const") or (kind == "op" and value in "!("):
                node = ("and", node, exclusive())
            else:
                return node

    def disjunction():
        node = conjunction()
        while peek()[0] == "op" and peek()[1] in "+|":
            take()
            node = ("or", node, conjunction())
        return node

    tree = disjunction()
    if position != len(tokens):
        raise PatchError(f"cannot read function {text!r}")
    return tree


def python_expression(tree, index):
    kind = tree[0]
    if kind == "var":
        if tree[1] not in index:
            raise PatchError(f"function uses unknown pin {tree[1]}")
        return f"v[{index[tree[1]]}]"
    if kind == "const":
        return "m" if tree[1] else "0"
    if kind == "not":
        return f"(m ^ {python_expression(tree[1], index)})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({python_expression(tree[1], index)} {operator} {python_expression(tree[2], index)})"


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.kind = "comb"
        self.inputs = []
        self.outputs = []
        self.widths = {}
        self.functions = {}
        self.evaluate = {}
        self.truth = {}
        self.clock = None
        self.next_state = None

    def pin_bits(self, pin):
        low, high, descending = self.widths.get(pin, (None, None, True))
        if low is None:
            return [pin]
        order = range(high, low - 1, -1) if descending else range(low, high + 1)
        return [f"{pin}[{bit}]" for bit in order]


def read_liberty(paths, wanted):
    cells = {}
    locations = {}
    for path in paths:
        text = read_text(path)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
        types = {}
        for match in re.finditer(r"\btype\s*\(\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", text):
            body = match.group(2)
            start = re.search(r"bit_from\s*:\s*(\d+)", body)
            stop = re.search(r"bit_to\s*:\s*(\d+)", body)
            if start and stop:
                types[match.group(1)] = (int(start.group(1)), int(stop.group(1)))
        headers = list(re.finditer(r"^\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text, re.M))
        if not headers:
            raise PatchError(f"{path} holds no cell")
        for number, header in enumerate(headers):
            name = header.group(1)
            locations.setdefault(name, path)
            if name not in wanted or name in cells:
                continue
            end = headers[number + 1].start() if number + 1 < len(headers) else len(text)
            cells[name] = read_cell(name, path, text[header.end():end], types)
    return cells, locations


def read_cell(name, path, body, types):
    cell = Cell(name, path)
    pins = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body))
    for number, header in enumerate(pins):
        group, pin = header.groups()
        if "[" in pin:
            continue
        end = pins[number + 1].start() if number + 1 < len(pins) else len(body)
        segment = body[header.end():end]
        direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", segment)
        if not direction:
            raise PatchError(f"{path}: pin {pin} of {name} has no direction")
        if group == "bus":
            bus_type = re.search(r"\bbus_type\s*:\s*\"?(\w+)", segment)
            if not bus_type or bus_type.group(1) not in types:
                raise PatchError(f"{path}: bus {pin} of {name} has no known bus_type")
            start, stop = types[bus_type.group(1)]
            cell.widths[pin] = (min(start, stop), max(start, stop), start >= stop)
        if direction.group(1) == "input":
            cell.inputs.append(pin)
        elif direction.group(1) == "output":
            cell.outputs.append(pin)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
            if function:
                cell.functions[pin] = function.group(1)
        elif direction.group(1) != "internal":
            raise PatchError(f"{path}: pin {pin} of {name} has direction {direction.group(1)}")
    cell.inputs.sort()

    # Classify the cell
    if re.search(r"\bff\s*\(", body):
        cell.kind = "flop"
        clocked = re.search(r"\bclocked_on\s*:\s*\"([^\"]*)\"", body)
        state = re.search(r"\bnext_state\s*:\s*\"([^\"]*)\"", body)
        cell.clock = clocked.group(1).strip() if clocked else None
        cell.next_state = state.group(1).strip() if state else None
        if cell.clock not in cell.inputs:
            raise PatchError(f"{path}: flop {name} has clock {cell.clock!r} that is no pin")
    elif re.search(r"\bclock_gating_integrated_cell\s*:", body):
        cell.kind = "gate"
        clock = re.search(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{[^{}]*?clock_gate_clock_pin\s*:\s*true", body)
        cell.clock = clock.group(1) if clock else None
        if cell.clock not in cell.inputs:
            raise PatchError(f"{path}: clock gate {name} has no clock pin")
    elif re.search(r"\b(latch|statetable)\s*\(", body):
        cell.kind = "latch"
    elif any(pin not in cell.functions for pin in cell.outputs) or cell.widths:
        cell.kind = "macro"
    else:
        index = {pin: number for number, pin in enumerate(cell.inputs)}
        for pin, function in cell.functions.items():
            code = python_expression(parse_function(function), index)
            cell.evaluate[pin] = eval(f"lambda v, m: {code}")
            count = len(cell.inputs)
            rows = 1 << count
            patterns = []
            for bit in range(count):
                pattern = 0
                for row in range(rows):
                    if (row >> bit) & 1:
                        pattern |= 1 << row
                patterns.append(pattern)
            cell.truth[pin] = cell.evaluate[pin](patterns, (1 << rows) - 1)
    return cell


def constant_of(cell, pin):
    rows = 1 << len(cell.inputs)
    truth = cell.truth[pin]
    if truth == 0:
        return 0
    if truth == (1 << rows) - 1:
        return 1
    return None


def buffer_input(cell, pin):
    for bit, name in enumerate(cell.inputs):
        pattern = 0
        for row in range(1 << len(cell.inputs)):
            if (row >> bit) & 1:
                pattern |= 1 << row
        if cell.truth[pin] == pattern:
            return name
    return None


# Structural Verilog

VERILOG_TOKEN = re.compile(
    r"\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\)|(\\\S+)|([A-Za-z_][\w$]*)|(\d*'[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+)|(\d+)|(.)",
    re.S)


def constant_bits(text):
    match = re.fullmatch(r"(\d*)'[sS]?([bBoOdDhH])\s*([0-9a-fA-FxXzZ_?]+)", text)
    width = int(match.group(1)) if match.group(1) else 32
    base = match.group(2).lower()
    digits = match.group(3).replace("_", "").lower()
    if base == "d":
        if not digits.isdigit():
            raise PatchError(f"cannot read constant {text}")
        bits = format(int(digits), "b")
    else:
        step = {"b": 1, "o": 3, "h": 4}[base]
        bits = ""
        for digit in digits:
            if digit in "xz?":
                bits += "x" * step
            else:
                bits += format(int(digit, 16 if base == "h" else 8 if base == "o" else 2), f"0{step}b")
    bits = bits[-width:].rjust(width, bits[0] if bits[0] in "xz" else "0")
    return [f"1'b{bit if bit in '01' else 'x'}" for bit in bits]


class Netlist:
    def __init__(self, path, library):
        self.path = path
        self.library = library
        self.instances = {}
        self.driver = {}
        self.alias = {}
        self.inputs = []
        self.outputs = []
        self.declared = {}
        self.canonical = {}
        self.parse(read_text(path))
        self.check()

    def parse(self, text):
        tokens = []
        for match in VERILOG_TOKEN.finditer(text):
            escaped, name, based, number, symbol = match.groups()
            if escaped:
                tokens.append(("id", escaped[1:], match.start()))
            elif name:
                tokens.append(("kw" if name in KEYWORDS else "id", name, match.start()))
            elif based:
                tokens.append(("const", re.sub(r"\s", "", based), match.start()))
            elif number:
                tokens.append(("num", number, match.start()))
            elif symbol:
                tokens.append(("sym", symbol, match.start()))
        self.tokens = tokens
        self.text = text
        self.position = 0
        if not tokens:
            raise PatchError(f"{self.path} is empty")

        self.expect("kw", "module")
        self.module = self.take()[1]
        if self.peek()[1] == "(":
            self.take()
            while self.peek()[1] != ")":
                self.take()
                if self.peek()[0] == "end":
                    self.fail("port list does not end")
            self.take()
        self.expect("sym", ";")

        while True:
            kind, value, _ = self.peek()
            if kind == "end":
                raise PatchError(f"{self.path}: the netlist ends inside module {self.module} (truncated?)")
            if value == "endmodule":
                self.take()
                break
            if value in ("input", "output", "inout", "wire", "reg"):
                self.declaration()
            elif value == "assign":
                self.assignment()
            elif kind == "id":
                self.instance()
            else:
                self.fail(f"unexpected {value!r}")
        if self.peek()[0] != "end":
            if self.peek()[1] == "module":
                raise PatchError(f"{self.path}: more than one module, a flat netlist is expected")
            self.fail(f"unexpected {self.peek()[1]!r} after endmodule")
        del self.tokens, self.text

    def peek(self):
        if self.position < len(self.tokens):
            return self.tokens[self.position]
        return ("end", None, len(self.text))

    def take(self):
        token = self.peek()
        self.position += 1
        return token

    def fail(self, message):
        line = self.text.count("\n", 0, self.peek()[2]) + 1
        raise PatchError(f"{self.path}:{line}: {message}")

    def expect(self, kind, value=None):
        token = self.take()
        if token[0] != kind or (value is not None and token[1] != value):
            self.position -= 1
            self.fail(f"expected {value or kind}, found {token[1]!r}")
        return token

    def number(self):
        return int(self.expect("num")[1])

    def declaration(self):
        direction = self.take()[1]
        if self.peek()[1] == "signed":
            self.take()
        bits = None
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            self.expect("sym", ":")
            low = self.number()
            self.expect("sym", "]")
            step = -1 if high >= low else 1
            bits = list(range(high, low + step, step))
        while True:
            name = self.expect("id")[1]
            self.declared[name] = bits
            keys = [name] if bits is None else [f"{name}[{bit}]" for bit in bits]
            if direction == "input":
                self.inputs.extend(keys)
            elif direction == "output":
                self.outputs.extend(keys)
            elif direction == "inout":
                self.fail(f"inout port {name} is not supported")
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect("sym", ";")
            return

    def expression(self):
        kind, value, _ = self.take()
        if kind == "const":
            return constant_bits(value)
        if kind == "num":
            return constant_bits(f"32'd{value}")
        if value == "{":
            if self.peek()[0] == "num" and self.tokens[self.position + 1][1] == "{":
                count = self.number()
                self.expect("sym", "{")
                inner = self.concatenation()
                self.expect("sym", "}")
                return inner * count
            self.position -= 1
            self.take()
            return self.concatenation()
        if kind != "id":
            self.position -= 1
            self.fail(f"cannot read expression at {value!r}")
        if self.peek()[1] == "[":
            self.take()
            high = self.number()
            if self.peek()[1] == ":":
                self.take()
                low = self.number()
                self.expect("sym", "]")
                step = -1 if high >= low else 1
                return [f"{value}[{bit}]" for bit in range(high, low + step, step)]
            self.expect("sym", "]")
            return [f"{value}[{high}]"]
        bits = self.declared.get(value)
        if bits is None:
            return [value]
        return [f"{value}[{bit}]" for bit in bits]

    def concatenation(self):
        bits = []
        while True:
            bits.extend(self.expression())
            if self.peek()[1] == ",":
                self.take()
                continue
            self.expect("sym", "}")
            return bits

    def assignment(self):
        self.take()
        left = self.expression()
        self.expect("sym", "=")
        right = self.expression()
        self.expect("sym", ";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)} bits")
        for target, source in zip(left, right):
            if target in self.alias or target.startswith("1'b"):
                self.fail(f"{target} is assigned twice")
            self.alias[target] = source

    def instance(self):
        cell_type = self.take()[1]
        if self.peek()[1] == "#":
            self.fail("parameterized instance in a flat netlist")
        name = self.expect("id")[1]
        cell = self.library.get(cell_type)
        if cell is None:
            self.position -= 2
            self.fail(f"cell type {cell_type} of instance {name} is not in the Liberty files")
        self.expect("sym", "(")
        pins = {}
        while self.peek()[1] != ")":
            self.expect("sym", ".")
            pin = self.expect("id")[1]
            self.expect("sym", "(")
            bits = [] if self.peek()[1] == ")" else self.expression()
            self.expect("sym", ")")
            if pin not in cell.inputs and pin not in cell.outputs:
                self.fail(f"{cell_type} has no pin {pin} (instance {name})")
            pin_bits = cell.pin_bits(pin)
            if bits and len(bits) != len(pin_bits):
                self.fail(f"pin {pin} of {name} takes {len(pin_bits)} bits, {len(bits)} given")
            for pin_bit, net in zip(pin_bits, bits):
                pins[pin_bit] = net
                if pin in cell.outputs:
                    if net.startswith("1'b"):
                        self.fail(f"output {pin} of {name} drives a constant")
                    if net in self.driver:
                        self.fail(f"net {net} has two drivers")
                    self.driver[net] = (name, pin_bit)
            if self.peek()[1] == ",":
                self.take()
        self.take()
        self.expect("sym", ";")
        if name in self.instances:
            self.fail(f"instance {name} is defined twice")
        self.instances[name] = (cell_type, pins)

    def check(self):
        for target in self.alias:
            if target in self.driver:
                raise PatchError(f"{self.path}: net {target} is both assigned and driven by a cell")
        for net in self.inputs:
            if net in self.driver or net in self.alias:
                raise PatchError(f"{self.path}: input port {net} is driven inside the module")
        for name, (cell_type, pins) in self.instances.items():
            cell = self.library[cell_type]
            if cell.kind == "latch":
                raise PatchError(f"{self.path}: latch {name} ({cell_type}) is not supported")
            for pin in cell.inputs:
                for pin_bit in cell.pin_bits(pin):
                    if pin_bit not in pins:
                        raise PatchError(f"{self.path}: input {pin_bit} of {name} is not connected")
        progress(f"{self.path}: {len(self.instances)} instances, {len(self.inputs)} input and "
                 f"{len(self.outputs)} output port bits")

    def resolve(self, net):
        seen = 0
        while net in self.alias:
            net = self.alias[net]
            seen += 1
            if seen > len(self.alias):
                raise PatchError(f"{self.path}: assign loop at {net}")
        return net

    def canon(self, net):
        start = net
        if start in self.canonical:
            return self.canonical[start]
        seen = set()
        net = self.resolve(net)
        while net in self.driver:
            name, pin = self.driver[net]
            cell_type, pins = self.instances[name]
            cell = self.library[cell_type]
            if cell.kind != "comb" or pin not in cell.truth:
                break
            source = buffer_input(cell, pin)
            if source is None:
                break
            if net in seen:
                raise PatchError(f"{self.path}: buffer loop at {net}")
            seen.add(net)
            net = self.resolve(pins[source])
        self.canonical[start] = net
        return net

    def kind_of(self, name):
        return self.library[self.instances[name][0]].kind

    def names_of(self, kind):
        return [name for name, (cell_type, _) in self.instances.items() if self.library[cell_type].kind == kind]


KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "signed"}


# Leaves and signatures

class Stimulus:
    """Random vectors on the leaves, plus blocks of vectors that repeat counterexamples."""

    def __init__(self):
        self.patterns = []
        self.cache = {}
        self.bits = SIM_BITS
        self.mask = SIM_MASK

    def add(self, pattern):
        self.patterns.append(pattern)
        self.bits = SIM_BITS + 64 * len(self.patterns)
        self.mask = (1 << self.bits) - 1
        self.cache = {}

    def value(self, key):
        if key in self.cache:
            return self.cache[key]
        if key[0] == "const":
            total = self.mask if key[1] else 0
        else:
            digest = hashlib.sha256(repr(key).encode()).digest()
            total = 0
            for chunk in range(-(-self.bits // 256)):
                total |= int.from_bytes(digest, "little") << (256 * chunk)
                digest = hashlib.sha256(digest).digest()
            total &= self.mask
            for number, pattern in enumerate(self.patterns):
                if key in pattern:
                    block = ((1 << 64) - 1) << (SIM_BITS + 64 * number)
                    total = (total & ~block) | (block if pattern[key] else 0)
        self.cache[key] = total
        return total


class Graph:
    """Signatures and random-vector values of one netlist's canonical nets."""

    def __init__(self, netlist, register_names, table, leaf_bits):
        self.netlist = netlist
        self.register_names = register_names
        self.table = table
        self.leaf_bits = leaf_bits
        self.signature = {}
        self.support = {}
        self.value = {}
        self.source = {}
        self.order = []

    def intern(self, key):
        number = self.table.get(key)
        if number is None:
            number = len(self.table)
            self.table[key] = number
        return number

    def describe(self, net):
        """Return (leaf key or None, cell, pin, canonical input nets)."""
        netlist = self.netlist
        if net.startswith("1'b"):
            return (("const", 1 if net == "1'b1" else 0), None, None, [])
        if net not in netlist.driver:
            if net in netlist.inputs:
                return (("port", net), None, None, [])
            return (("undriven", netlist.path, net), None, None, [])
        name, pin = netlist.driver[net]
        cell_type, pins = netlist.instances[name]
        cell = netlist.library[cell_type]
        if cell.kind == "flop":
            return (("register", self.register_names.get(name, ("new", name)), pin), None, None, [])
        if cell.kind == "gate":
            return (("gate", name, pin), None, None, [])
        if cell.kind == "macro":
            return (("macro", name, pin), None, None, [])
        constant = constant_of(cell, pin)
        if constant is not None:
            return (("const", constant), None, None, [])
        return (None, cell, pin, [netlist.canon(pins[input_pin]) for input_pin in cell.inputs])

    def evaluate(self, root):
        root = self.netlist.canon(root)
        if root in self.signature:
            return root
        stack = [(root, False)]
        visiting = set()
        while stack:
            net, expanded = stack.pop()
            if net in self.signature:
                continue
            if net not in self.source:
                self.source[net] = self.describe(net)
            leaf, cell, pin, inputs = self.source[net]
            if leaf is not None:
                self.signature[net] = self.intern(leaf)
                if leaf[0] == "const":
                    self.support[net] = 0
                else:
                    self.support[net] = 1 << self.leaf_bits.setdefault(leaf, len(self.leaf_bits))
                self.order.append(net)
                continue
            if not expanded:
                if net in visiting:
                    raise PatchError(f"{self.netlist.path}: combinational loop through {net}")
                visiting.add(net)
                stack.append((net, True))
                for source in inputs:
                    if source not in self.signature:
                        if source in visiting:
                            raise PatchError(f"{self.netlist.path}: combinational loop through {source}")
                        stack.append((source, False))
                continue
            visiting.discard(net)
            key = ("cell", len(cell.inputs), cell.truth[pin]) + tuple(self.signature[source] for source in inputs)
            self.signature[net] = self.intern(key)
            support = 0
            for source in inputs:
                support |= self.support[source]
            self.support[net] = support
            self.order.append(net)
        return root

    def simulate(self, stimulus):
        value = {}
        mask = stimulus.mask
        for net in self.order:
            leaf, cell, pin, inputs = self.source[net]
            if leaf is not None:
                value[net] = stimulus.value(leaf)
            else:
                value[net] = cell.evaluate[pin]([value[source] for source in inputs], mask)
        self.value = value


# Endpoints

def endpoints_of(netlist, names):
    """Map endpoint key to net; register and gate pins are keyed by the old instance name."""
    points = {}
    clocks = {}
    for name, (cell_type, pins) in netlist.instances.items():
        cell = netlist.library[cell_type]
        if cell.kind not in ("flop", "gate", "macro"):
            continue
        key_name = names.get(name, name)
        for pin in cell.inputs:
            for pin_bit in cell.pin_bits(pin):
                if cell.kind in ("flop", "gate") and pin == cell.clock:
                    clocks[key_name] = pins[pin_bit]
                else:
                    points[("pin", key_name, pin_bit)] = pins[pin_bit]
    for port in netlist.outputs:
        points[("port", port)] = port
    return points, clocks


def clock_source(netlist, net):
    net = netlist.canon(net)
    if net in netlist.inputs:
        return {"kind": "port", "name": net}
    if net in netlist.driver:
        name, pin = netlist.driver[net]
        if netlist.kind_of(name) == "gate":
            return {"kind": "gate", "instance": name}
    raise PatchError(f"{netlist.path}: clock net {net} is driven by neither a port nor a clock gate")


def match_registers(old, new):
    old_names = set(old.names_of("flop"))
    new_names = set(new.names_of("flop"))
    names = {name: name for name in old_names & new_names}
    renamed = {}

    # Pair the rest by the name without the Yosys cell suffix
    def base(name):
        return name.split("$", 1)[0]

    old_rest = {}
    for name in old_names - new_names:
        old_rest.setdefault(base(name), []).append(name)
    new_rest = {}
    for name in new_names - old_names:
        new_rest.setdefault(base(name), []).append(name)
    for stem, candidates in new_rest.items():
        if len(candidates) == 1 and len(old_rest.get(stem, [])) == 1:
            names[candidates[0]] = old_rest[stem][0]
            renamed[candidates[0]] = old_rest[stem][0]
    added = sorted(new_names - set(names))
    removed = sorted(old_names - set(names.values()))
    return names, renamed, added, removed


# Patch cone and Yosys runs

def run_tool(command, log, timeout=1800):
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, timeout=timeout)
    except FileNotFoundError:
        raise PatchError(f"{command[0]} not found")
    except subprocess.TimeoutExpired:
        raise PatchError(f"{command[0]} timed out after {timeout} s, see {log}")
    with open(log) as stream:
        text = stream.read()
    return result.returncode, text


def verilog_name(net):
    return net if re.fullmatch(r"[A-Za-z_][\w$]*", net) else f"\\{net} "


def write_module(path, module, inputs, outputs, cells, assigns=()):
    ports = inputs + outputs
    lines = [f"module {module} ("]
    for start in range(0, len(ports), 8):
        last = start + 8 >= len(ports)
        lines.append("    " + ", ".join(ports[start:start + 8]) + ("" if last else ","))
    lines.append(");")
    lines += [f"  input {net};" for net in inputs]
    lines += [f"  output {net};" for net in outputs]
    wires = sorted({net for _, _, pins in cells for net in pins.values()} - set(inputs) - set(outputs),
                   key=lambda net: (len(net), net))
    lines += [f"  wire {net};" for net in wires]
    for name, cell_type, pins in cells:
        connections = ", ".join(f".{pin}({net})" for pin, net in sorted(pins.items()))
        lines.append(f"  {cell_type} {verilog_name(name)} ({connections});")
    for target, source in assigns:
        lines.append(f"  assign {target} = {source};")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def liberty_list(library, cell_types):
    return sorted({library[cell_type].library for cell_type in cell_types})


SPARE_COUNTS = {}


def write_genlib(path, library, spare_types):
    """The spare types for ABC, each costing more the scarcer it is in a cluster."""
    most = max(SPARE_COUNTS.values())
    lines = ["GATE ZERO 0 Y=CONST0;", "GATE ONE 0 Y=CONST1;"]
    for cell_type in spare_types:
        cell = library[cell_type]
        if cell.kind != "comb" or len(cell.outputs) != 1 or cell_type not in SPARE_COUNTS:
            continue
        output = cell.outputs[0]
        area = (most / SPARE_COUNTS[cell_type]) ** 2
        if len(cell.inputs) == 1 and cell.truth[output] == 0b10:
            area += 100
        lines.append(f"GATE {cell_type} {area:.3f} {output}={cell.functions[output]};")
        lines.append("PIN * UNKNOWN 1 999 1 0 1 0")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


def remap(work, library, locations, spare_types, cone_cells, inputs, outputs, blif=None):
    spare_libraries = liberty_list(library, spare_types)
    avoid = sorted(name for name, path in locations.items() if path in spare_libraries and name not in spare_types)
    if blif is None:
        cone_path = os.path.join(work, "cone.v")
        write_module(cone_path, "eco_cone", inputs, outputs, cone_cells)
        script = [f"read_liberty -ignore_miss_func {path}"
                  for path in liberty_list(library, {c[1] for c in cone_cells})]
        script.append(f"read_verilog {cone_path}")
    else:
        script = [f"read_blif {blif}"]
    script += ["hierarchy -top eco_cone", "flatten", "opt -purge", "techmap", "opt -purge"]
    if SPARE_COUNTS:
        genlib = os.path.join(work, "spares.genlib")
        write_genlib(genlib, library, spare_types)
        abc = ["abc", f"-genlib {genlib}"]
    else:
        abc = ["abc"] + [f"-liberty {path}" for path in spare_libraries] + [f"-dont_use {name}" for name in avoid]
    script += [" ".join(abc), "opt_clean -purge", "hierarchy -top eco_cone", "stat",
               f"write_verilog -noattr -noexpr {os.path.join(work, 'remap.v')}"]
    script_path = os.path.join(work, "remap.ys")
    with open(script_path, "w") as stream:
        stream.write("\n".join(script) + "\n")
    code, _ = run_tool(["yosys", "-q", "-l", os.path.join(work, "remap.log"), "-s", script_path],
                       os.path.join(work, "remap.out"))
    if code != 0:
        raise PatchError(f"re-mapping with Yosys failed, see {work}/remap.log")
    return os.path.join(work, "remap.v")


def prove_patch(work, library, patch_cells, cone_cells, inputs, outputs, assigns, reference=None):
    patch_path = os.path.join(work, "patch_proof.v")
    write_module(patch_path, "eco_patch", inputs, outputs, patch_cells, assigns)
    types = {cell[1] for cell in cone_cells} | {cell[1] for cell in patch_cells}
    script = [f"read_liberty -ignore_miss_func {path}" for path in liberty_list(library, types)]
    script += [f"read_verilog {reference or os.path.join(work, 'cone.v')}", f"read_verilog {patch_path}",
               "flatten", "miter -equiv -flatten -make_assert eco_cone eco_patch eco_miter",
               "hierarchy -top eco_miter", "opt -fast", "sat -verify -prove-asserts -show-ports eco_miter"]
    script_path = os.path.join(work, "prove.ys")
    with open(script_path, "w") as stream:
        stream.write("\n".join(script) + "\n")
    log = os.path.join(work, "prove.log")
    code, text = run_tool(["yosys", "-l", log, "-s", script_path], os.path.join(work, "prove.out"))
    if code != 0 or "SUCCESS!" not in text:
        raise PatchError(f"the re-mapped patch is not proven equal to its cone, see {log}")


# Full check of the patched netlist

class BlifWriter:
    def __init__(self, path, inputs, outputs):
        self.stream = open(path, "w")
        self.stream.write(".model eco\n")
        self.stream.write(".inputs " + " ".join(inputs) + "\n")
        self.stream.write(".outputs " + " ".join(outputs) + "\n")
        self.covers = {}

    def cover(self, cell, pin):
        key = (cell.name, pin)
        if key not in self.covers:
            count = len(cell.inputs)
            rows = []
            for row in range(1 << count):
                if (cell.truth[pin] >> row) & 1:
                    rows.append("".join(str((row >> bit) & 1) for bit in range(count)) + " 1")
            self.covers[key] = rows
        return self.covers[key]

    def gate(self, inputs, output, rows):
        self.stream.write(".names " + " ".join(inputs + [output]) + "\n")
        if rows:
            self.stream.write("\n".join(rows) + "\n")

    def close(self):
        self.stream.write(".end\n")
        self.stream.close()


def blif_side(path, graph, roots, inputs_by_leaf, all_inputs, outputs, extra=None):
    """Write the logic of one netlist back from the given roots, cut at leaves."""
    writer = BlifWriter(path, all_inputs, outputs)
    names = {}
    done = set()

    def net_name(net):
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    pending = []
    for output, net in roots:
        pending.append(net)
        writer.gate([net_name(net)], output, ["1 1"])
    while pending:
        net = pending.pop()
        if net in done:
            continue
        done.add(net)
        if extra and net in extra:
            entry = extra[net]
            if entry[0] == "leaf":
                writer.gate([inputs_by_leaf[entry[1]]], net_name(net), ["1 1"])
            else:
                _, cell, pin, sources = entry
                writer.gate([net_name(source) for source in sources], net_name(net), writer.cover(cell, pin))
                pending.extend(sources)
            continue
        leaf, cell, pin, sources = graph.describe(net)
        if leaf is not None:
            if leaf[0] == "const":
                writer.gate([], net_name(net), ["1"] if leaf[1] else [])
            elif leaf[0] == "undriven":
                raise PatchError(f"{graph.netlist.path}: net {leaf[2]} has no driver")
            else:
                writer.gate([inputs_by_leaf[leaf]], net_name(net), ["1 1"])
            continue
        writer.gate([net_name(source) for source in sources], net_name(net), writer.cover(cell, pin))
        pending.extend(sources)
    writer.close()


def check_patched(work, old_graph, new_graph, old_points, new_points, plan):
    """Prove the old netlist with the patch equal to the new one on every endpoint."""
    leaves = {}

    def leaf_name(leaf):
        if leaf not in leaves:
            leaves[leaf] = f"i{len(leaves)}"
        return leaves[leaf]

    for graph in (old_graph, new_graph):
        netlist = graph.netlist
        for net in netlist.inputs:
            leaf_name(("port", net))
        for name, (cell_type, pins) in netlist.instances.items():
            cell = netlist.library[cell_type]
            if cell.kind == "flop":
                for pin in cell.outputs:
                    leaf_name(("register", graph.register_names.get(name, ("new", name)), pin))
            elif cell.kind in ("gate", "macro"):
                for pin in cell.outputs:
                    for pin_bit in cell.pin_bits(pin):
                        leaf_name((cell.kind, name, pin_bit))

    keys = sorted(new_points, key=repr)
    output_names = {key: f"o{number}" for number, key in enumerate(keys)}
    new_roots = [(output_names[key], new_graph.netlist.canon(new_points[key])) for key in keys]
    old_roots = []
    for key in keys:
        target = plan["targets"].get(key)
        if target is None:
            target = old_graph.netlist.canon(old_points[key])
        old_roots.append((output_names[key], target))

    new_path = os.path.join(work, "check_new.blif")
    old_path = os.path.join(work, "check_old.blif")
    all_inputs = list(leaves.values())
    blif_side(new_path, new_graph, new_roots, leaves, all_inputs, list(output_names.values()))
    blif_side(old_path, old_graph, old_roots, leaves, all_inputs, list(output_names.values()), plan["cells"])
    log = os.path.join(work, "check.log")
    _, text = run_tool(["yosys-abc", "-c", f"cec -T 1200 -C 100000 {old_path} {new_path}"], log)
    if "Networks are equivalent" in text:
        return None, None
    if "NOT EQUIVALENT" not in text:
        raise PatchError(f"the check of the patched netlist did not finish, see {log}")
    by_name = {name: key for key, name in output_names.items()}
    listed = re.search(r"Verification failed for at least \d+ outputs?:([ o\d]*)", text)
    failed = listed.group(1).split() if listed else re.findall(r"Output\s+(o\d+):", text)
    by_leaf_name = {name: leaf for leaf, name in leaves.items()}
    pattern = {}
    found = re.search(r"Input pattern:([^\n]*)", text)
    if found:
        for name, bit in re.findall(r"(i\d+)=([01])", found.group(1)):
            pattern[by_leaf_name[name]] = int(bit)
    return [by_name[name] for name in failed if name in by_name] or ["unknown"], pattern


# Main flow

def plan_patch(old, new, old_graph, new_graph, old_points, new_points, distrusted, counts, mask, inverter,
               excluded=frozenset(), old_values=None, extra=()):
    old_by_signature = {}
    old_by_value = {}
    for net, signature in old_graph.signature.items():
        if net in excluded:
            continue
        old_by_signature.setdefault(signature, net)
        value = old_graph.value[net]
        if value not in (0, mask):
            old_by_value.setdefault((value, old_graph.support[net]), net)
    endpoint_values = old_values or old_graph.value

    def match(net):
        """Old net equal to a new net, and how it was found."""
        signature = new_graph.signature[net]
        if signature in old_by_signature:
            return old_by_signature[signature], "structural"
        leaf = new_graph.source[net][0]
        if leaf is not None and leaf[0] == "const":
            return f"1'b{leaf[1]}", "structural"
        if net in distrusted:
            return None, None
        found = old_by_value.get((new_graph.value[net], new_graph.support[net]))
        if found is not None:
            return found, "functional"
        found = old_by_value.get((new_graph.value[net] ^ mask, new_graph.support[net]))
        if found is not None and inverter is not None:
            return found, "inverted"
        return None, None

    # Classify each endpoint
    changed = []
    unchanged = {"structural": 0, "functional": 0}
    for key in sorted(new_points, key=repr):
        net = new_graph.netlist.canon(new_points[key])
        if key not in old_points:
            changed.append((key, net))
            continue
        old_net = old_graph.netlist.canon(old_points[key])
        if old_values is not None:
            if new_graph.value[net] == endpoint_values[old_net]:
                unchanged["functional"] += 1
            else:
                changed.append((key, net))
            continue
        if new_graph.signature[net] == old_graph.signature[old_net]:
            unchanged["structural"] += 1
        elif (new_graph.value[net] == old_graph.value[old_net] and key not in distrusted
              and new_graph.support[net] == old_graph.support[old_net]):
            unchanged["functional"] += 1
        else:
            changed.append((key, net))

    changed = list(extra) + changed

    # Walk back from each changed endpoint to matched nets
    cone = {}
    leaves = {}
    patch_inputs = {}
    stack = [net for _, net in changed]
    while stack:
        net = stack.pop()
        if net in cone or net in leaves or net in patch_inputs:
            continue
        leaf = new_graph.source[net][0]
        if leaf is not None and leaf[0] == "register" and leaf[1][0] == "new":
            patch_inputs[net] = leaf
            continue
        old_net, how = match(net)
        if how == "inverted":
            # Rebuild the complement of an old net with one inverter
            leaves[f"~{net}"] = (old_net, "functional")
            cone[net] = (inverter, inverter.outputs[0], [f"~{net}"])
            continue
        if old_net is not None:
            leaves[net] = (old_net, how)
            continue
        if leaf is not None:
            raise PatchError(f"{new.path}: {net} ({leaf[0]}) has no counterpart in {old.path}")
        _, cell, pin, sources = new_graph.source[net]
        cone[net] = (cell, pin, sources)
        stack.extend(sources)

    counts["leaves_structural"] = sum(1 for _, how in leaves.values() if how == "structural")
    counts["leaves_functional"] = sum(1 for _, how in leaves.values() if how == "functional")
    return changed, unchanged, cone, leaves, patch_inputs


def leaf_entry(old, net):
    if net.startswith("1'b"):
        return {"kind": "const", "value": int(net[-1])}
    if net in old.inputs:
        return {"kind": "port", "name": net}
    name, pin = old.driver[net]
    cell_type, _ = old.instances[name]
    cell = old.library[cell_type]
    if cell.kind == "comb":
        constant = constant_of(cell, pin)
        if constant is not None:
            return {"kind": "const", "value": constant}
    kind = {"flop": "register", "gate": "gate", "macro": "macro", "comb": "cell"}[cell.kind]
    return {"kind": kind, "instance": name, "pin": pin}


def main():
    parser = argparse.ArgumentParser(description="Functional patch of a metal-only ECO")
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True, help="Liberty file, repeated")
    parser.add_argument("--spare-types", required=True, help="cell types the patch may use")
    parser.add_argument("--out", required=True, help="output folder")
    parser.add_argument("--mode", choices=("rectify", "cone", "points"), default="rectify",
                        help="patch each endpoint against its old net (rectify), rebuild its new cone (cone), "
                             "or replace the old nets where the change begins (points)")
    parser.add_argument("--spare-counts", default="",
                        help="TYPE=COUNT,... in a cluster; re-mapping then prefers the types the fabric has most of")
    args = parser.parse_args()
    for item in filter(None, args.spare_counts.split(",")):
        name, _, count = item.partition("=")
        if not count.isdigit() or int(count) <= 0:
            print(f"eco_patch: FAIL cannot read spare count {item!r}", file=sys.stderr)
            return 1
        SPARE_COUNTS[name] = int(count)
    start = time.time()
    try:
        run(args)
    except PatchError as error:
        print(f"eco_patch: FAIL {error}", file=sys.stderr, flush=True)
        return 1
    progress(f"done in {time.time() - start:.1f} s")
    return 0


def cell_types_in(path):
    text = read_text(path)
    return set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M))


def run(args):
    start = time.time()
    os.makedirs(args.out, exist_ok=True)
    work = os.path.join(args.out, "work")
    os.makedirs(work, exist_ok=True)
    spare_types = args.spare_types.split()
    if not spare_types:
        raise PatchError("no spare cell types given")

    # Read the Liberty cells both netlists use
    wanted = cell_types_in(args.old) | cell_types_in(args.new) | set(spare_types)
    library, locations = read_liberty(args.liberty, wanted)
    for cell_type in spare_types:
        if cell_type not in library:
            raise PatchError(f"spare type {cell_type} is not in the Liberty files")
        if library[cell_type].kind != "comb":
            raise PatchError(f"spare type {cell_type} is not a combinational cell")
    progress(f"{len(library)} cell types read from {len(args.liberty)} Liberty files")

    # Read both netlists
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)

    # Match registers, clock gates and macros by name
    names, renamed, added, removed = match_registers(old, new)
    for kind in ("gate", "macro"):
        missing = sorted(set(new.names_of(kind)) - set(old.names_of(kind)))
        if missing:
            raise PatchError(f"new {kind} instances have no counterpart in the old netlist: "
                             + ", ".join(missing[:5]))
        for name in new.names_of(kind):
            if old.instances[name][0] != new.instances[name][0]:
                raise PatchError(f"{kind} {name} changed type")
    missing_ports = sorted(set(new.inputs) - set(old.inputs)) + sorted(set(new.outputs) - set(old.outputs))
    if missing_ports:
        raise PatchError("ports of the new netlist missing in the old one: " + ", ".join(missing_ports[:5]))
    progress(f"registers: {len(names)} matched ({len(renamed)} by the name without suffix), "
             f"{len(added)} new, {len(removed)} removed")

    # Signatures and random-vector values of every net
    table = {}
    leaf_bits = {}
    old_graph = Graph(old, {name: name for name in old.names_of("flop")}, table, leaf_bits)
    new_graph = Graph(new, names, table, leaf_bits)
    for graph in (old_graph, new_graph):
        netlist = graph.netlist
        for name, (cell_type, pins) in netlist.instances.items():
            cell = netlist.library[cell_type]
            for pin in cell.inputs:
                for pin_bit in cell.pin_bits(pin):
                    graph.evaluate(pins[pin_bit])
            for pin in cell.outputs:
                for pin_bit in cell.pin_bits(pin):
                    if pin_bit in pins:
                        graph.evaluate(pins[pin_bit])
        for port in netlist.inputs + netlist.outputs:
            graph.evaluate(port)
    stimulus = Stimulus()
    old_graph.simulate(stimulus)
    new_graph.simulate(stimulus)
    progress(f"signatures of {len(old_graph.signature)} old and {len(new_graph.signature)} new nets, "
             f"{SIM_BITS} random vectors")

    old_points, old_clocks = endpoints_of(old, {})
    new_points, new_clocks = endpoints_of(new, names)
    clock_changes = []
    for name, net in sorted(new_clocks.items()):
        if name in old_clocks and clock_source(old, old_clocks[name]) != clock_source(new, net):
            clock_changes.append(name)
    if clock_changes:
        raise PatchError("registers or clock gates change their clock: " + ", ".join(clock_changes[:5]))
    new_register_points = {("pin", name, "D") for name in added}
    for name in added:
        cell = library[new.instances[name][0]]
        if sorted(cell.inputs) != sorted([cell.clock, "D"]) or cell.next_state not in ("D", "!D"):
            raise PatchError(f"new register {name} is a {cell.name}, only plain D flops are supported")

    if args.mode == "points":
        return patch_points(args, start, library, locations, spare_types, old, new, old_graph, new_graph,
                            old_points, new_points, new_clocks, new_register_points, added, removed, renamed,
                            stimulus)

    # Plan, re-map and prove; a refuted plan adds the counterexample to the vectors
    inverter = None
    for cell_type in spare_types:
        cell = library[cell_type]
        if len(cell.inputs) == 1 and len(cell.outputs) == 1 and cell.truth[cell.outputs[0]] == 0b01:
            inverter = cell
            break
    distrusted = set()
    previous = None
    for round_number in range(1, CEC_ROUNDS + 1):
        counts = {}
        changed, unchanged, cone, leaves, patch_inputs = plan_patch(
            old, new, old_graph, new_graph, old_points, new_points, distrusted, counts, stimulus.mask, inverter)
        progress(f"round {round_number}: {len(changed)} endpoints changed, {len(cone)} cone cells, "
                 f"{len(leaves)} leaves ({counts['leaves_functional']} matched functionally)")
        current = (tuple(key for key, _ in changed), tuple(sorted(leaves.items())))
        if args.mode == "rectify":
            result = rectify_patch(work, library, locations, changed, cone, leaves, patch_inputs, spare_types,
                                   old_graph, old_points, stimulus.mask, inverter,
                                   unchanged_endpoints(work, old_graph, new_graph, old_points, new_points,
                                                       [key for key, _ in changed]))
        else:
            result = build_patch(work, library, locations, changed, cone, leaves, patch_inputs, spare_types)
        plan = {"targets": result["targets"], "cells": result["check_cells"]}
        failed, pattern = check_patched(work, old_graph, new_graph, old_points, new_points, plan)
        if failed is None:
            progress("full check: the patched old netlist equals the new one on every endpoint")
            break
        progress(f"full check refuted {len(failed)} endpoints, first {failed[0]}")
        if current == previous or not pattern:
            suspects = functional_nets_behind(new_graph, new_points, failed, leaves, cone)
            if not suspects and all(key in distrusted for key in failed):
                raise PatchError(f"the patched netlist differs from the new one at {failed[0]}")
            distrusted |= suspects | set(failed)
            progress(f"distrusting {len(suspects)} functional matches")
        else:
            stimulus.add(pattern)
            old_graph.simulate(stimulus)
            new_graph.simulate(stimulus)
            progress(f"counterexample on {len(pattern)} leaves added to the vectors")
        previous = current
    else:
        raise PatchError(f"the full check still fails after {CEC_ROUNDS} rounds")
    net_counts = count_matches(old_graph, new_graph, stimulus.mask)
    progress(f"new logic nets: {net_counts['structural']} matched structurally, "
             f"{net_counts['functional']} functionally, {net_counts['unmatched']} not matched")

    # Report each candidate endpoint
    if args.mode == "rectify":
        for entry in result["report"]:
            key = entry["endpoint"]
            label = f"{key[1]}/{key[2]}" if key[0] == "pin" else f"port {key[1]}"
            if entry["form"] == "dropped":
                progress(f"endpoint {label}: dropped, proven unchanged")
            elif entry["form"] == "rewire":
                progress(f"endpoint {label}: rewired to a matched net")
            else:
                progress(f"endpoint {label}: patched with {entry['cells']} cells ({entry['form']})")
        changed = result["changed"]

    # Write patch.json and patch.v
    summary = write_outputs(args, result, old, new, changed, unchanged, added, removed, renamed,
                            net_counts, new_clocks, new_register_points, time.time() - start)
    return summary


def count_matches(old_graph, new_graph, mask):
    old_signatures = set(old_graph.signature.values())
    old_values = {(old_graph.value[net], old_graph.support[net]) for net in old_graph.value
                  if old_graph.value[net] not in (0, mask)}
    counts = {"structural": 0, "functional": 0, "unmatched": 0}
    for net, signature in new_graph.signature.items():
        if new_graph.source[net][0] is not None:
            continue
        if signature in old_signatures:
            counts["structural"] += 1
        elif (new_graph.value[net], new_graph.support[net]) in old_values:
            counts["functional"] += 1
        else:
            counts["unmatched"] += 1
    return counts


def functional_nets_behind(graph, points, failed, leaves, cone):
    suspects = set()
    for key in failed:
        if key == "unknown":
            suspects |= {net for net, (_, how) in leaves.items() if how == "functional"}
            continue
        stack = [graph.netlist.canon(points[key])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in leaves and leaves[net][1] == "functional":
                suspects.add(net[1:] if net.startswith("~") and net not in graph.source else net)
            if net in cone:
                stack.extend(cone[net][2])
    return suspects


class Namer:
    def __init__(self):
        self.names = {}
        self.count = 0

    def fresh(self):
        self.count += 1
        return f"eco_n{self.count}"

    def __call__(self, net):
        if net not in self.names:
            self.names[net] = self.fresh()
        return self.names[net]


def collect_mapped(remap_path, library, spare_types, eco, inputs, outputs):
    mapped_netlist = Netlist(remap_path, library)
    local = {}
    patch_cells = []
    assigns = []
    mapped = {}

    def patch_net(net):
        net = mapped_netlist.resolve(net)
        if net.startswith("1'b") or net in inputs or net in outputs:
            return net
        if net not in local:
            local[net] = eco.fresh()
        return local[net]

    for number, (name, (cell_type, pins)) in enumerate(sorted(mapped_netlist.instances.items())):
        if cell_type not in spare_types:
            raise PatchError(f"re-mapping used {cell_type}, which is no spare type")
        cell_pins = {pin: patch_net(net) for pin, net in pins.items()}
        for pin, net in cell_pins.items():
            if net.startswith("1'b"):
                raise PatchError(f"re-mapped cell {name} has pin {pin} tied to {net}")
        patch_cells.append((f"eco_{number + 1}", cell_type, cell_pins))
    driven = {pins[pin] for _, cell_type, pins in patch_cells for pin in library[cell_type].outputs}
    for output in outputs:
        mapped[output] = patch_net(output)
        if mapped[output] == output and output not in driven:
            raise PatchError(f"re-mapped patch leaves output {output} undriven")
        if mapped[output] != output:
            assigns.append((output, mapped[output]))
    return patch_cells, assigns, mapped


def build_patch(work, library, locations, changed, cone, leaves, patch_inputs, spare_types):
    eco = Namer()
    inputs = []
    for net in sorted(leaves, key=lambda net: (leaves[net][0], net)):
        name = eco(("old", leaves[net][0]))
        eco.names[net] = name
        if name not in inputs:
            inputs.append(name)
    inputs += [eco(net) for net in sorted(patch_inputs)]
    roots = []
    for key, net in changed:
        if net in cone and net not in roots:
            roots.append(net)
    outputs = [eco(net) for net in roots]
    cone_cells = []
    for number, (net, (cell, pin, sources)) in enumerate(sorted(cone.items())):
        pins = {input_pin: eco(source) for input_pin, source in zip(cell.inputs, sources)}
        pins[pin] = eco(net)
        cone_cells.append((f"cone_{number + 1}", cell.name, pins))

    # Re-map the cone onto the spare types
    patch_cells = []
    assigns = []
    mapped = {}
    if cone_cells:
        remap_path = remap(work, library, locations, spare_types, cone_cells, inputs, outputs)
        patch_cells, assigns, mapped = collect_mapped(remap_path, library, spare_types, eco, inputs, outputs)
        prove_patch(work, library, patch_cells, cone_cells, inputs, outputs, assigns)
        progress(f"re-mapped {len(cone_cells)} cone cells to {len(patch_cells)} spare cells, "
                 "equivalence proof complete")

    # Resolve each endpoint to a patch or leaf net
    const_nets = {}
    endpoint_nets = {}
    for key, net in changed:
        target = eco(net)
        target = mapped.get(target, target)
        if target.startswith("1'b"):
            if target not in const_nets:
                const_nets[target] = eco.fresh()
            target = const_nets[target]
        endpoint_nets[key] = target

    # Patch cells on old-netlist nets, for the full check
    old_net_of = {eco(net): old_net for net, (old_net, _) in leaves.items()}
    old_net_of.update({value: target for target, value in const_nets.items()})
    check_cells = {}
    for net, leaf in patch_inputs.items():
        old_net_of[eco(net)] = f"eco_register:{leaf[1][1]}"
        check_cells[old_net_of[eco(net)]] = ("leaf", leaf)

    def check_net(net):
        return old_net_of.get(net, f"eco:{net}")

    for name, cell_type, pins in patch_cells:
        cell = library[cell_type]
        for pin in cell.outputs:
            check_cells[check_net(pins[pin])] = ("cell", cell, pin, [check_net(pins[p]) for p in cell.inputs])
    targets = {key: check_net(target) for key, target in endpoint_nets.items()}

    return {"eco": eco, "leaves": leaves, "patch_inputs": patch_inputs, "cone_cells": cone_cells,
            "patch_cells": patch_cells, "assigns": assigns, "inputs": inputs, "outputs": outputs,
            "endpoint_nets": endpoint_nets, "const_nets": const_nets, "targets": targets,
            "check_cells": check_cells}


# Rectification against the old endpoint nets

ABC_SIMPLIFY = ("strash; dc2; fraig; dc2; balance; rewrite; refactor; balance; rewrite; rewrite -z; balance; "
                "refactor -z; rewrite -z; balance; fraig; dc2; fraig")
XOR_ROWS = ["10 1", "01 1"]


def read_blif_nodes(path):
    """Return (inputs, outputs, {net: (fanins, rows)}) of a flat BLIF model."""
    text = read_text(path).replace("\\\n", " ")
    inputs, outputs, nodes = [], [], {}
    current = None
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        if line.startswith(".inputs"):
            inputs += line.split()[1:]
        elif line.startswith(".outputs"):
            outputs += line.split()[1:]
        elif line.startswith(".names"):
            names = line.split()[1:]
            current = (names[:-1], [])
            nodes[names[-1]] = current
        elif line.startswith("."):
            if line.split()[0] not in (".model", ".end"):
                raise PatchError(f"{path}: cannot read {line.split()[0]}")
            current = None
        elif current is not None:
            current[1].append(line)
        else:
            raise PatchError(f"{path}: cannot read {line!r}")
    return inputs, outputs, nodes


def blif_cone(nodes, root):
    """Logic nodes and inputs behind one BLIF net."""
    logic, support = set(), set()
    stack = [root]
    while stack:
        net = stack.pop()
        if net in logic or net in support:
            continue
        if net not in nodes:
            support.add(net)
            continue
        fanins, rows = nodes[net]
        if len(fanins) > 1:
            logic.add(net)
        elif not fanins:
            support.add("const")
        stack.extend(fanins)
    return logic, support


def blif_constant(nodes, root):
    """Value of a net that reaches no input, else None."""
    net = root
    inverted = False
    while net in nodes:
        fanins, rows = nodes[net]
        if not fanins:
            return int(any(row.split()[-1] == "1" for row in rows)) ^ inverted
        if len(fanins) != 1:
            return None
        if rows not in (["1 1"], ["0 0"], ["0 1"], ["1 0"]):
            raise PatchError(f"cannot read the cover of {net}")
        inverted ^= rows[0] in ("0 1", "1 0")
        net = fanins[0]
    return None


def leaf_names(graphs):
    names = {}
    for graph in graphs:
        netlist = graph.netlist
        for net in netlist.inputs:
            names.setdefault(("port", net), f"i{len(names)}")
        for name, (cell_type, pins) in netlist.instances.items():
            cell = netlist.library[cell_type]
            if cell.kind == "flop":
                for pin in cell.outputs:
                    names.setdefault(("register", graph.register_names.get(name, ("new", name)), pin), f"i{len(names)}")
            elif cell.kind in ("gate", "macro"):
                for pin in cell.outputs:
                    for pin_bit in cell.pin_bits(pin):
                        names.setdefault((cell.kind, name, pin_bit), f"i{len(names)}")
    return names


def unchanged_endpoints(work, old_graph, new_graph, old_points, new_points, keys):
    """Endpoints whose old and new cones are equal over registers and ports, proven with ABC."""
    keys = [key for key in keys if key in old_points]
    if not keys:
        return set()
    leaves = leaf_names((old_graph, new_graph))
    all_inputs = list(leaves.values())

    def write_sides(prefix, chosen):
        outputs = [f"o{number}" for number in range(len(chosen))]
        old_path = os.path.join(work, f"{prefix}_old.blif")
        new_path = os.path.join(work, f"{prefix}_new.blif")
        blif_side(old_path, old_graph, [(f"o{number}", old_graph.netlist.canon(old_points[key]))
                                        for number, key in enumerate(chosen)], leaves, all_inputs, outputs)
        blif_side(new_path, new_graph, [(f"o{number}", new_graph.netlist.canon(new_points[key]))
                                        for number, key in enumerate(chosen)], leaves, all_inputs, outputs)
        return old_path, new_path

    # Merge both sides into one difference network
    old_path, new_path = write_sides("exact", keys)
    _, _, old_nodes = read_blif_nodes(old_path)
    _, _, new_nodes = read_blif_nodes(new_path)
    inputs = set(all_inputs)
    difference = os.path.join(work, "exact_difference.blif")
    with open(difference, "w") as stream:
        stream.write(".model eco_difference\n.inputs " + " ".join(all_inputs) + "\n")
        stream.write(".outputs " + " ".join(f"d{number}" for number in range(len(keys))) + "\n")
        for side, nodes in (("a", old_nodes), ("b", new_nodes)):
            def rename(net):
                return net if net in inputs else f"{side}_{net}"
            for net, (fanins, rows) in nodes.items():
                stream.write(".names " + " ".join(rename(fanin) for fanin in fanins) + f" {rename(net)}\n")
                if rows:
                    stream.write("\n".join(rows) + "\n")
        for number in range(len(keys)):
            stream.write(f".names a_o{number} b_o{number} d{number}\n" + "\n".join(XOR_ROWS) + "\n")
        stream.write(".end\n")
    simplified = os.path.join(work, "exact_difference_opt.blif")
    log = os.path.join(work, "exact_abc.log")
    code, _ = run_tool(["yosys-abc", "-c", f"read_blif {difference}; strash; fraig; dc2; fraig; "
                        f"write_blif {simplified}"], log)
    if code != 0 or not os.path.isfile(simplified):
        raise PatchError(f"ABC did not compare the endpoint cones, see {log}")
    _, _, nodes = read_blif_nodes(simplified)
    same = [key for number, key in enumerate(keys) if blif_constant(nodes, f"d{number}") == 0]

    # Prove the unchanged ones with a separate cec
    if same:
        old_path, new_path = write_sides("unchanged", same)
        log = os.path.join(work, "unchanged_cec.log")
        _, text = run_tool(["yosys-abc", "-c", f"cec -T 1200 -C 100000 {old_path} {new_path}"], log)
        if "Networks are equivalent" not in text:
            raise PatchError(f"the endpoints found unchanged are not proven equal, see {log}")
    return set(same)


def rectify_patch(work, library, locations, changed, cone, leaves, patch_inputs, spare_types,
                  old_graph, old_points, mask, inverter, unchanged):
    old = old_graph.netlist
    eco = Namer()
    inputs = []
    for net in sorted(leaves, key=lambda net: (leaves[net][0], net)):
        name = eco(("old", leaves[net][0]))
        eco.names[net] = name
        if name not in inputs:
            inputs.append(name)
    inputs += [eco(net) for net in sorted(patch_inputs)]
    constants = {eco.names[("old", old_net)]: int(old_net[-1])
                 for old_net, _ in leaves.values() if old_net.startswith("1'b")}
    extra_leaves = {}
    endpoint_leaves = {}
    endpoint_of_net = {}

    # Walk each old endpoint net back to the leaves
    old_cone = {}
    old_constants = {}
    old_alias = {}
    leaf_by_value = {}
    for old_net, _ in sorted(leaves.values()):
        if not old_net.startswith("1'b") and old_net in old_graph.value:
            leaf_by_value.setdefault((old_graph.value[old_net], old_graph.support[old_net]), old_net)

    def walk_old(root):
        stack = [root]
        while stack:
            net = stack.pop()
            if net in old_cone or net in old_constants or net in old_alias or ("old", net) in eco.names:
                continue

            # Cut at an old net that simulates like a leaf, so that both cones share their inputs
            if net != root and net in old_graph.value:
                value, support = old_graph.value[net], old_graph.support[net]
                if (value, support) in leaf_by_value:
                    old_alias[net] = leaf_by_value[(value, support)]
                    continue
                if (value ^ mask, support) in leaf_by_value and inverter is not None:
                    old_cone[net] = (inverter, inverter.outputs[0], [leaf_by_value[(value ^ mask, support)]])
                    continue
            leaf, cell, pin, sources = old_graph.describe(net)
            if leaf is None:
                old_cone[net] = (cell, pin, sources)
                stack.extend(sources)
            elif leaf[0] == "const":
                old_constants[net] = leaf[1]
            elif leaf[0] == "undriven":
                raise PatchError(f"{old.path}: net {leaf[2]} has no driver")
            else:
                name = eco(("old", net))
                inputs.append(name)
                extra_leaves[name] = net

    old_roots = {}
    for key, net in changed:
        if key not in old_points:
            continue
        old_net = old.canon(old_points[key])
        if old_graph.describe(old_net)[0] is not None and old_graph.describe(old_net)[0][0] == "const":
            continue
        walk_old(old_net)
        old_roots[key] = old_net
    for key, old_net in old_roots.items():
        if ("old", old_net) in eco.names or old_net in endpoint_of_net:
            continue
        name = eco.fresh()
        endpoint_leaves[name] = key
        endpoint_of_net[old_net] = name

    internal = {}

    def new_name(net):
        if net in eco.names:
            return eco.names[net]
        return internal.setdefault(("new", net), f"n{len(internal)}")

    def old_name(net):
        net = old_alias.get(net, net)
        if ("old", net) in eco.names:
            return eco.names[("old", net)]
        return internal.setdefault(("old", net), f"n{len(internal)}")

    # Write both cones, their difference and the new function of every candidate
    analysis = os.path.join(work, "rectify.blif")
    outputs = []
    for number, (key, net) in enumerate(changed):
        outputs.append(f"f{number}")
        if key in old_roots:
            outputs.append(f"d{number}")
    writer = BlifWriter(analysis, [name for name in inputs if name not in constants], outputs)
    for name, value in constants.items():
        writer.gate([], name, ["1"] if value else [])
    for net, value in old_constants.items():
        writer.gate([], old_name(net), ["1"] if value else [])
    for net, (cell, pin, sources) in cone.items():
        writer.gate([new_name(source) for source in sources], new_name(net), writer.cover(cell, pin))
    for net, (cell, pin, sources) in old_cone.items():
        writer.gate([old_name(source) for source in sources], old_name(net), writer.cover(cell, pin))
    for number, (key, net) in enumerate(changed):
        writer.gate([new_name(net)], f"f{number}", ["1 1"])
        if key in old_roots:
            writer.gate([old_name(old_roots[key]), new_name(net)], f"d{number}", XOR_ROWS)
    writer.close()

    # Simplify with ABC
    simplified = os.path.join(work, "rectify_opt.blif")
    log = os.path.join(work, "rectify_abc.log")
    code, _ = run_tool(["yosys-abc", "-c", f"read_blif {analysis}; {ABC_SIMPLIFY}; write_blif {simplified}"], log)
    if code != 0 or not os.path.isfile(simplified):
        raise PatchError(f"ABC did not simplify the endpoint differences, see {log}")
    _, simplified_outputs, nodes = read_blif_nodes(simplified)
    if sorted(simplified_outputs) != sorted(outputs):
        raise PatchError(f"{simplified} lost outputs")

    # Choose the form of each endpoint
    forms = {}
    for number, (key, net) in enumerate(changed):
        full_logic, _ = blif_cone(nodes, f"f{number}")
        if key in unchanged:
            forms[key] = ("dropped", 0)
            continue
        if key in old_roots:
            difference_logic, _ = blif_cone(nodes, f"d{number}")
        if net in leaves or net in patch_inputs:
            forms[key] = ("rewire", 0)
        elif key in old_roots and len(difference_logic) + 3 < len(full_logic):
            forms[key] = ("rectify", len(difference_logic) + 3)
        else:
            forms[key] = ("cone", len(full_logic))

    # Report the dropped endpoints
    dropped = [(number, key) for number, (key, _) in enumerate(changed) if forms[key][0] == "dropped"]
    if dropped:
        progress(f"rectify: {len(dropped)} of {len(changed)} candidates proven unchanged, dropped")

    # Write the patch logic, N_old xor D or the new cone
    patch_outputs = []
    output_of = {}
    for number, (key, net) in enumerate(changed):
        if forms[key][0] in ("rectify", "cone"):
            output_of[key] = eco.fresh()
            patch_outputs.append(output_of[key])
    endpoint_inputs = sorted(set(endpoint_of_net.values()), key=lambda name: int(name[5:]))
    patch_blif = os.path.join(work, "rectify_patch.blif")
    patch_cells, assigns, mapped = [], [], {}
    if patch_outputs:
        with open(patch_blif, "w") as stream:
            stream.write(".model eco_cone\n")
            stream.write(".inputs " + " ".join([name for name in inputs if name not in constants]
                                               + endpoint_inputs) + "\n")
            stream.write(".outputs " + " ".join(patch_outputs) + "\n")
            for net, (fanins, rows) in nodes.items():
                stream.write(".names " + " ".join(fanins + [net]) + "\n")
                if rows:
                    stream.write("\n".join(rows) + "\n")
            for number, (key, net) in enumerate(changed):
                form = forms[key][0]
                if form == "rectify":
                    old_input = eco.names.get(("old", old_roots[key])) or endpoint_of_net[old_roots[key]]
                    stream.write(f".names {old_input} d{number} {output_of[key]}\n" + "\n".join(XOR_ROWS) + "\n")
                elif form == "cone":
                    stream.write(f".names f{number} {output_of[key]}\n1 1\n")
            stream.write(".end\n")
        mapped_inputs = inputs + endpoint_inputs
        remap_path = remap(work, library, locations, spare_types, [], mapped_inputs, patch_outputs, blif=patch_blif)
        patch_cells, assigns, mapped = collect_mapped(remap_path, library, spare_types, eco, mapped_inputs,
                                                      patch_outputs)

        # Prove the patch with the old cones in place of the old endpoint nets
        proof_inputs = [name for name in inputs if name not in constants]
        constant_assigns = [(name, f"1'b{value}") for name, value in constants.items()]
        reference_cells = []
        for number, (net, (cell, pin, sources)) in enumerate(sorted(cone.items())):
            pins = {input_pin: new_name(source) for input_pin, source in zip(cell.inputs, sources)}
            pins[pin] = new_name(net)
            reference_cells.append((f"cone_{number + 1}", cell.name, pins))
        reference_assigns = constant_assigns + [(output_of[key], new_name(net)) for key, net in changed
                                                if key in output_of]
        reference = os.path.join(work, "rectify_reference.v")
        write_module(reference, "eco_cone", proof_inputs, patch_outputs, reference_cells, reference_assigns)

        def closed_name(net):
            return endpoint_of_net.get(net) or old_name(net)

        closed_cells = list(patch_cells)
        for number, (net, (cell, pin, sources)) in enumerate(sorted(old_cone.items())):
            pins = {input_pin: closed_name(source) for input_pin, source in zip(cell.inputs, sources)}
            pins[pin] = closed_name(net)
            closed_cells.append((f"old_{number + 1}", cell.name, pins))
        closed_assigns = assigns + constant_assigns + [(closed_name(net), f"1'b{value}")
                                                       for net, value in old_constants.items()]
        prove_patch(work, library, closed_cells, reference_cells, proof_inputs, patch_outputs, closed_assigns,
                    reference=reference)
        progress(f"rectify: re-mapped to {len(patch_cells)} spare cells, proven equal to the new cones "
                 "with the old cones on the endpoint leaves")

    # Count the cells behind each patched endpoint
    driver = {}
    for name, cell_type, pins in patch_cells:
        for pin in library[cell_type].outputs:
            driver[pins[pin]] = pins
    aliases = dict(assigns)

    report = []
    kept = []
    endpoint_nets = {}
    const_nets = {}
    for key, net in changed:
        form = forms[key][0]
        if form == "dropped":
            report.append({"endpoint": key, "form": "dropped", "cells": 0})
            continue
        kept.append((key, net))
        if form == "rewire":
            target = eco.names[net]
        else:
            target = mapped.get(output_of[key], output_of[key])
        if target.startswith("1'b"):
            if target not in const_nets:
                const_nets[target] = eco.fresh()
            target = const_nets[target]
        endpoint_nets[key] = target
        seen, stack = set(), [target]
        while stack:
            current = stack.pop()
            current = aliases.get(current, current)
            if current in driver and current not in seen:
                seen.add(current)
                pins = driver[current]
                stack.extend(value for pin, value in pins.items() if value != current)
        report.append({"endpoint": key, "form": form, "cells": len(seen)})

    # Patch cells on old-netlist nets, for the full check
    old_net_of = {eco.names[net]: old_net for net, (old_net, _) in leaves.items()}
    old_net_of.update(extra_leaves)
    old_net_of.update({name: net for net, name in endpoint_of_net.items()})
    old_net_of.update({value: target for target, value in const_nets.items()})
    check_cells = {}
    for net, leaf in patch_inputs.items():
        old_net_of[eco(net)] = f"eco_register:{leaf[1][1]}"
        check_cells[old_net_of[eco(net)]] = ("leaf", leaf)

    def check_net(net):
        return old_net_of.get(net, f"eco:{net}")

    for name, cell_type, pins in patch_cells:
        cell = library[cell_type]
        for pin in cell.outputs:
            check_cells[check_net(pins[pin])] = ("cell", cell, pin, [check_net(pins[p]) for p in cell.inputs])
    targets = {key: check_net(target) for key, target in endpoint_nets.items()}

    return {"eco": eco, "leaves": leaves, "patch_inputs": patch_inputs, "cone_cells": reference_cells
            if patch_outputs else [], "patch_cells": patch_cells, "assigns": assigns,
            "inputs": inputs, "outputs": patch_outputs, "endpoint_nets": endpoint_nets,
            "const_nets": const_nets, "targets": targets, "check_cells": check_cells,
            "changed": kept, "report": report, "extra_leaves": extra_leaves,
            "endpoint_leaves": endpoint_leaves}


# Patch at the points where the change begins

def held_output(cell, pin, mask):
    """A flop's output while it holds 0, the reset state of a new register."""
    state = {"D": 0, "!D": 1}.get((cell.next_state or "").replace(" ", ""))
    function = cell.functions.get(pin, "").replace(" ", "")
    if state is None or not function:
        raise PatchError(f"cannot tell the output {pin} of {cell.name} while it holds 0")
    negated = function.startswith("!") or function.endswith("'")
    return mask if state ^ negated else 0


class HeldStimulus:
    """The stimulus with some leaves held constant."""

    def __init__(self, stimulus, held):
        self.stimulus = stimulus
        self.held = held
        self.mask = stimulus.mask

    def value(self, key):
        if key in self.held:
            return self.mask if self.held[key] else 0
        return self.stimulus.value(key)


def spare_of(library, spare_types, truth):
    """The first spare type of two inputs or one with the given truth table."""
    for cell_type in spare_types:
        cell = library[cell_type]
        if len(cell.outputs) == 1 and cell.truth.get(cell.outputs[0]) == truth and \
                len(cell.inputs) == (1 if truth < 4 else 2):
            return cell
    raise PatchError(f"no spare type has the truth table {truth:b}")


def identity_cell(library):
    for cell in library.values():
        if cell.kind == "comb" and len(cell.inputs) == 1 and len(cell.outputs) == 1 \
                and cell.truth.get(cell.outputs[0]) == 0b10:
            return cell
    raise PatchError("the Liberty files hold no buffer for the check")


def find_points(old_graph, new_graph, endpoint_values, held_values, mask):
    """Repeat the pass below, each time making a point of an input where
    its changed version mends the cell that missed, until none does.

    The first points are the old nets that equal, while the new registers
    hold their reset state, a new net where the new logic first meets the
    old: a cell with an input that is constant while the registers hold."""
    forced = {}
    gate = register_gate(old_graph, new_graph, endpoint_values, held_values, mask)
    if gate is not None:
        forced[gate[0]] = ("gate",) + gate[1:]
        result = None
        for _ in range(400):
            result = find_points_once(old_graph, new_graph, endpoint_values, held_values, mask, forced,
                                      endpoints_only=True)
            if isinstance(result, tuple) and len(result) == 2 and result[0] == "force":
                net, version = result[1]
                forced[net] = version
                continue
            return result
        raise PatchError("the points did not settle after 400 passes")

    def difference(net):
        return bin(new_graph.value[net] ^ held_values[net]).count("1")

    old_by_value = {}
    for net in old_graph.order:
        if old_graph.source[net][0] is None and old_graph.value[net] not in (0, mask):
            old_by_value.setdefault(old_graph.value[net], net)
    held_constant = {net for net, value in held_values.items()
                     if value in (0, mask) and new_graph.value[net] != value}
    for net in new_graph.order:
        leaf, _, _, inputs = new_graph.source[net]
        if leaf is not None or net in held_constant or new_graph.value[net] == held_values[net]:
            continue
        if any(source in held_constant for source in inputs):
            # Of two merges on one old net, take the one that differs from it more often
            old_net = old_by_value.get(held_values[net])
            if old_net is not None and (old_net not in forced or difference(net) > difference(forced[old_net])):
                forced[old_net] = net
    for _ in range(400):
        result = find_points_once(old_graph, new_graph, endpoint_values, held_values, mask, forced)
        if isinstance(result, tuple) and len(result) == 2 and result[0] == "force":
            net, version = result[1]
            forced[net] = version
            continue
        return result
    raise PatchError("the points did not settle after 400 passes")


def find_points_once(old_graph, new_graph, endpoint_values, held_values, mask, forced, endpoints_only=False):
    """Old nets whose new function, put in their place, makes the endpoints agree.

    The versions of an old net are the new nets that equal it while the new
    registers hold their reset state. The old netlist is simulated in order.
    A net that matches none of its versions, or misses its endpoint's new
    value, is mended at an input that reads a point, by one of that point's
    versions or its old value, or else becomes a point itself."""
    versions_by_value = {}
    for net, value_held in held_values.items():
        if new_graph.source[net][0] is not None or value_held in (0, mask):
            continue
        value_free = new_graph.value[net]
        versions = versions_by_value.setdefault(value_held, {})
        if value_free not in versions or value_free == value_held:
            versions[value_free] = net

    value = {}
    old_value = {}
    points = {}
    pins = {}
    for net in old_graph.order:
        leaf, cell, pin, inputs = old_graph.source[net]
        if net in forced and forced[net][0] == "gate":
            _, kind, gate_net, inverted = forced[net]
            other = new_graph.value[gate_net] ^ (mask if inverted else 0)
            original = old_graph.value[net] if leaf is not None else \
                cell.evaluate[pin]([value[source] for source in inputs], mask)
            points[net] = forced[net]
            old_value[net] = original
            value[net] = original & other if kind == "and" else original | other
            continue
        if leaf is not None:
            value[net] = old_graph.value[net]
            continue
        current = cell.evaluate[pin]([value[source] for source in inputs], mask)
        original = old_graph.value[net]
        versions = versions_by_value.get(original, {})
        if net in forced:
            new_net = forced[net]
            points[net] = new_net
            old_value[net] = current
            value[net] = new_graph.value[new_net]
            continue
        changed_versions = {free: new_net for free, new_net in versions.items() if free != original}
        if net in endpoint_values:
            wanted = {endpoint_values[net]: None}
        elif endpoints_only:
            wanted = {}
        elif changed_versions:
            wanted = changed_versions
        else:
            wanted = versions
        if not wanted or current in wanted:
            value[net] = current
            continue

        # Mend the cell at an input that reads a point
        mended = None
        for number, source in enumerate(inputs):
            if source not in points:
                continue
            choices = [("old", old_value[source])]
            choices += [(new_net, free) for free, new_net in versions_by_value.get(old_graph.value[source], {}).items()
                        if new_net is not None]
            for choice, choice_value in choices:
                trial = cell.evaluate[pin]([choice_value if other == number else value[other_source]
                                            for other, other_source in enumerate(inputs)], mask)
                if trial in wanted:
                    mended = (number, choice, trial)
                    break
            if mended:
                break
        if mended:
            pins[net] = mended[:2]
            value[net] = mended[2]
            continue

        # Or make a point of an input, nearer where the change begins
        for number, source in enumerate(inputs):
            if source in points or source in forced or old_graph.source[source][0] is not None:
                continue
            source_original = old_graph.value[source]
            for free, new_net in versions_by_value.get(source_original, {}).items():
                if free == source_original:
                    continue
                trial = cell.evaluate[pin]([free if other == number else value[other_source]
                                            for other, other_source in enumerate(inputs)], mask)
                if trial in wanted:
                    return ("force", (source, new_net))

        # Else the net becomes a point
        if net in endpoint_values:
            points[net] = ("endpoint", net)
            target = endpoint_values[net]
        else:
            changed = sorted(((bin(free ^ original).count("1"), free, new_net) for free, new_net in versions.items()
                              if free != original), reverse=True)
            target, new_net = changed[0][1:] if changed else next(iter(versions.items()))
            points[net] = new_net
        old_value[net] = current
        value[net] = target
    return points, pins, old_value, value


def register_gate(old_graph, new_graph, endpoint_values, held_values, mask):
    """A register output that, gated by one net of the new logic, makes the
    most endpoints agree: the point of a change that gates an old enable.

    Only registers within a few cells of where the new logic meets the old
    are tried, and a gate is taken only if it leaves fewer endpoints wrong
    than no gate does, with every remaining miss on a cell that reads the
    register itself, which keeps the register's old value."""
    held_constant = [net for net, value in held_values.items()
                     if new_graph.source[net][0] is None and value in (0, mask) and new_graph.value[net] != value]
    if not held_constant:
        return None
    old_by_value = {}
    for net in old_graph.order:
        leaf = old_graph.source[net][0]
        if leaf is None or leaf[0] == "register":
            old_by_value.setdefault(old_graph.value[net], net)
    merges = set()
    constant = set(held_constant)
    for net in new_graph.order:
        leaf, _, _, inputs = new_graph.source[net]
        if leaf is None and net not in constant and any(source in constant for source in inputs):
            old_net = old_by_value.get(held_values[net])
            if old_net is not None:
                merges.add(old_net)
    registers = set()
    frontier = set(merges)
    for _ in range(4):
        following = set()
        for net in frontier:
            leaf, _, _, inputs = old_graph.source[net]
            if leaf is not None:
                if leaf[0] == "register":
                    registers.add(net)
                continue
            following.update(inputs)
        frontier = following
    fanout = fanout_of(old_graph)
    position = {net: number for number, net in enumerate(old_graph.order)}
    endpoint_nets = set(endpoint_values)

    def misses(net, forced_value):
        cone = sorted(cone_after(old_graph, fanout, [net]), key=position.get)
        value = {net: forced_value}
        wrong = 0
        for other in cone:
            if other == net:
                continue
            _, cell, pin, inputs = old_graph.source[other]
            value[other] = cell.evaluate[pin]([value.get(source, old_graph.value[source]) for source in inputs], mask)
        for other in cone:
            if other in endpoint_nets and value[other] != endpoint_values[other]:
                wrong += 1
        before = sum(1 for other in cone if other in endpoint_nets
                     and old_graph.value[other] != endpoint_values[other])
        return wrong, before

    best = None
    for register in sorted(registers):
        original = old_graph.value[register]
        for gate_net in held_constant:
            for inverted in (False, True):
                other = new_graph.value[gate_net] ^ (mask if inverted else 0)
                for kind in ("and", "or"):
                    gated = original & other if kind == "and" else original | other
                    if gated == original:
                        continue
                    wrong, before = misses(register, gated)
                    if wrong < before and (best is None or wrong < best[0]):
                        best = (wrong, before, register, kind, gate_net, inverted)
    if best is None:
        return None
    wrong, before, register, kind, gate_net, inverted = best
    progress(f"register {register} gated ({kind}{', inverted' if inverted else ''}) by {gate_net}: "
             f"{wrong} endpoints after it miss, {before} without it")
    return register, kind, gate_net, inverted


def fanout_of(graph):
    fanout = {}
    for net in graph.order:
        leaf, _, _, inputs = graph.source[net]
        if leaf is None:
            for source in inputs:
                fanout.setdefault(source, []).append(net)
    return fanout


def cone_after(graph, fanout, roots):
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        stack.extend(fanout.get(net, ()))
    return seen


def patch_points(args, start, library, locations, spare_types, old, new, old_graph, new_graph, old_points,
                 new_points, new_clocks, new_register_points, added, removed, renamed, stimulus):
    work = os.path.join(args.out, "work")
    held = {}
    for name in added:
        cell = library[new.instances[name][0]]
        for pin in cell.outputs:
            held[("register", ("new", name), pin)] = 1 if held_output(cell, pin, 1) else 0
    fanout = fanout_of(old_graph)
    position = {net: number for number, net in enumerate(old_graph.order)}
    old_endpoints = {}
    for key, net in old_points.items():
        if key in new_points:
            old_endpoints.setdefault(old.canon(net), []).append(key)
    buffer = identity_cell(library)

    for round_number in range(1, CEC_ROUNDS + 1):
        # Values with the new registers held at reset, then the points
        free_values = new_graph.value
        new_graph.simulate(HeldStimulus(stimulus, held))
        held_values = new_graph.value
        new_graph.value = free_values
        endpoint_values = {}
        conflicts = 0
        for old_net, keys in old_endpoints.items():
            values = {new_graph.value[new.canon(new_points[key])] for key in keys}
            if len(values) == 1:
                endpoint_values[old_net] = values.pop()
            else:
                conflicts += 1
        points, pins, old_value, substituted = find_points(old_graph, new_graph, endpoint_values, held_values,
                                                           stimulus.mask)
        # A point at an endpoint net takes the new endpoint's net
        register_gates = {}
        for point, new_net in list(points.items()):
            if isinstance(new_net, tuple) and new_net[0] == "gate":
                register_gates[point] = new_net[1:]
                points[point] = new_net[2]
            elif isinstance(new_net, tuple):
                points[point] = new.canon(new_points[old_endpoints[point][0]])
        # A point that is its old value gated by a net of the new logic alone takes one gate
        pure = [net for net, value_held in held_values.items() if new_graph.source[net][0] is None
                and value_held in (0, stimulus.mask) and new_graph.value[net] != value_held]
        gated = dict(register_gates)
        for point, new_net in points.items():
            if point in gated:
                continue
            old_point = old_value[point]
            wanted = new_graph.value[new_net]
            for net in pure:
                gate_input = new_graph.value[net]
                for inverted in (False, True):
                    other = gate_input ^ stimulus.mask if inverted else gate_input
                    for kind in ("and", "or"):
                        if (old_point & other if kind == "and" else old_point | other) == wanted:
                            gated.setdefault(point, (kind, net, inverted))
        kept = sum(1 for _, choice in pins.values() if choice == "old")
        progress(f"round {round_number}: {len(points)} points where the change begins, {len(pins)} cell inputs "
                 f"mended ({kept} keep a point's old value), {len(gated)} points gated by the new logic, "
                 f"{conflicts} endpoint nets with two new functions")

        # Leaves may not lie after a point, but a first point may feed its own patch
        after = cone_after(old_graph, fanout, points)
        first = {point for point in points
                 if not any(point in cone_after(old_graph, fanout, [other]) for other in points if other != point)}
        excluded = after - first
        counts = {}
        extra = [(("point", point), new_net) for point, new_net in sorted(points.items()) if point not in gated]
        extra += [(("pure", net), net) for net in sorted({net for _, net, _ in gated.values()})]
        pin_keys = {}
        for net, (number, choice) in sorted(pins.items()):
            name, _ = old.driver[net]
            cell = library[old.instances[name][0]]
            key = ("pin", name, cell.inputs[number])
            pin_keys[net] = key
            if choice != "old":
                extra.append((key, choice))
        changed, unchanged, cone, leaves, patch_inputs = plan_points(
            old_graph, new_graph, old_points, new_points, extra, points, {key: net for net, key in pin_keys.items()},
            old_value, substituted, fanout, position, counts, stimulus.mask)
        progress(f"round {round_number}: {len(changed) - len(extra)} endpoints still changed, "
                 f"{len(cone)} cone cells, {len(leaves)} leaves ({counts['leaves_functional']} matched "
                 "functionally)")
        result = build_patch(work, library, locations, changed, cone, leaves, patch_inputs, spare_types)
        gate_types = {"and": spare_of(library, spare_types, 0b1000), "or": spare_of(library, spare_types, 0b1110),
                      "not": spare_of(library, spare_types, 0b01)}
        eco = result["eco"]
        inverted_nets = {}
        gate_checks = {}
        for number, (point, (kind, net, inverted)) in enumerate(sorted(gated.items())):
            source = result["endpoint_nets"][("pure", net)]
            source_check = result["targets"][("pure", net)]
            if inverted:
                if net not in inverted_nets:
                    inverter = gate_types["not"]
                    output = eco.fresh()
                    result["patch_cells"].append((f"eco_not_{len(inverted_nets) + 1}", inverter.name,
                                                  {inverter.inputs[0]: source, inverter.outputs[0]: output}))
                    result["check_cells"][f"eco:{output}"] = ("cell", inverter, inverter.outputs[0], [source_check])
                    inverted_nets[net] = (output, f"eco:{output}")
                source, source_check = inverted_nets[net]
            old_leaf = ("pold", point)
            eco.names[old_leaf] = eco.fresh()
            result["leaves"][old_leaf] = (f"eco_pold:{point}", "structural")
            gate = gate_types[kind]
            output = eco.fresh()
            result["patch_cells"].append((f"eco_gate_{number + 1}", gate.name,
                                          {gate.inputs[0]: eco.names[old_leaf], gate.inputs[1]: source,
                                           gate.outputs[0]: output}))
            result["endpoint_nets"][("point", point)] = output
            gate_checks[point] = ("cell", gate, gate.outputs[0], [f"eco_pold:{point}", source_check])
        changed = [item for item in changed if item[0][0] != "pure"] + [(("point", point), None) for point in gated]

        # The check reads each point's old value under a name of its own
        pold = {point: f"eco_pold:{point}" for point in points}
        cells = {}
        for net, entry in result["check_cells"].items():
            cells[net] = entry
        for point in points:
            if point in gated:
                cells[point] = gate_checks[point]
            else:
                target = result["targets"][("point", point)]
                cells[point] = ("cell", buffer, buffer.outputs[0], [target])
            leaf, cell, pin, sources = old_graph.describe(point)
            cells[pold[point]] = ("leaf", leaf) if leaf is not None else ("cell", cell, pin, sources)
        for net, (number, choice) in pins.items():
            leaf, cell, pin, sources = old_graph.describe(net)
            source = sources[number]
            if choice == "old":
                replacement = pold[source]
            else:
                replacement = result["targets"][pin_keys[net]]
            sources = [replacement if index == number else other for index, other in enumerate(sources)]
            cells[pold[net] if net in points else net] = ("cell", cell, pin, sources)
        targets = {key: net for key, net in result["targets"].items() if key[0] != "point" and key in new_points}
        failed, pattern = check_patched(work, old_graph, new_graph, old_points, new_points,
                                        {"targets": targets, "cells": cells})
        if failed is None:
            progress("full check: the patched old netlist equals the new one on every endpoint")
            break
        progress(f"full check refuted {len(failed)} endpoints, first {failed[0]}")
        if not pattern:
            raise PatchError(f"the patched netlist differs from the new one at {failed[0]} and ABC gave no pattern")
        stimulus.add(pattern)
        old_graph.simulate(stimulus)
        new_graph.simulate(stimulus)
        progress(f"counterexample on {len(pattern)} leaves added to the vectors")
    else:
        raise PatchError(f"the full check still fails after {CEC_ROUNDS} rounds")

    # Inputs that keep a point's old value
    result["kept"] = [{"instance": pin_keys[net][1], "pin": pin_keys[net][2],
                       "old_net": old_graph.source[net][3][number]}
                      for net, (number, choice) in sorted(pins.items()) if choice == "old"]
    result["points"] = {point: old.driver[point] for point in points}
    for point in points:
        progress(f"point {point}: driven by {old.driver[point][0]}/{old.driver[point][1]}, takes the new "
                 f"function of {points[point]}")
    net_counts = count_matches(old_graph, new_graph, stimulus.mask)
    return write_outputs(args, result, old, new, changed, unchanged, added, removed, renamed,
                         net_counts, new_clocks, new_register_points, time.time() - start)


def plan_points(old_graph, new_graph, old_points, new_points, extra, points, pin_nets, old_value, substituted,
                fanout, position, counts, mask):
    """Cones of the points, the mended inputs and the changed endpoints.

    Each is walked back in the new netlist to old nets that carry its value
    once the earlier points are in place. Points are taken in the old
    netlist's order, and a cone may read no net after its own point or a
    later one, so that no loop forms."""
    new = new_graph.netlist
    pin_places = {key: position[net] for key, net in pin_nets.items()}
    changed = list(extra)
    unchanged = {"structural": 0, "functional": 0}
    for key in sorted(new_points, key=repr):
        net = new.canon(new_points[key])
        if key not in old_points:
            changed.append((key, net))
            continue
        old_net = old_graph.netlist.canon(old_points[key])
        if new_graph.value[net] == substituted[old_net]:
            unchanged["functional"] += 1
        else:
            changed.append((key, net))

    # The place of each item in the old netlist's order
    where = {}
    for key, _ in changed:
        if key[0] == "point":
            where[key] = position[key[1]]
        elif key[0] == "pin" and key in pin_places:
            where[key] = pin_places[key]
        else:
            where[key] = len(position)
    items = sorted(changed, key=lambda item: (where[item[0]], repr(item[0])))
    places = sorted({where[key] for key, _ in items})
    starts = {}
    for key, _ in items:
        if key[0] == "point":
            starts.setdefault(where[key], []).append(key[1])
        elif where[key] < len(position):
            starts.setdefault(where[key], []).append(pin_nets[key])

    cone, leaves, patch_inputs = {}, {}, {}
    new_bits = 0
    for leaf_key, bit in new_graph.leaf_bits.items():
        if leaf_key[0] == "register" and leaf_key[1][0] == "new":
            new_bits |= 1 << bit
    moved = cone_after(old_graph, fanout, points)
    blocked_after = {}
    blocked = set()
    for place in reversed(places):
        for net in starts.get(place, ()):
            blocked |= cone_after(old_graph, fanout, [net])
        blocked_after[place] = set(blocked)
    counts["leaves_structural"] = 0
    counts["leaves_functional"] = 0
    for key, root in items:
        if root is None:
            continue
        block = blocked_after.get(where[key], set())
        by_value = {}
        if key[0] == "point":
            by_value[old_value[key[1]]] = [f"eco_pold:{key[1]}"]
        # A register's old value comes from its flop, so any cone may read it
        for point in points:
            if old_graph.source[point][0] is not None and (key[0] != "point" or key[1] != point):
                by_value.setdefault(old_value[point], []).insert(0, f"eco_pold:{point}")
        for net in old_graph.order:
            if net not in block:
                value = substituted[net]
                if value not in (0, mask):
                    by_value.setdefault(value, []).append(net)

        def match(net):
            """An old net with the new net's value, and its support where the old net kept its function."""
            candidates = by_value.get(new_graph.value[net], ())
            support = new_graph.support[net] & ~new_bits
            for old_net in candidates:
                if old_net.startswith("eco_pold:"):
                    if old_graph.support[old_net[len("eco_pold:"):]] == support:
                        return old_net
                elif old_net not in moved and old_graph.support[old_net] == support:
                    return old_net
            ones = bin(new_graph.value[net]).count("1")
            if not 32 <= ones <= mask.bit_length() - 32:
                return None
            return candidates[0] if candidates else None
        stack = [root]
        while stack:
            net = stack.pop()
            if net in cone or net in leaves or net in patch_inputs:
                continue
            leaf = new_graph.source[net][0]
            if leaf is not None and leaf[0] == "register" and leaf[1][0] == "new":
                patch_inputs[net] = leaf
                continue
            if leaf is not None and leaf[0] == "const":
                leaves[net] = (f"1'b{leaf[1]}", "structural")
                continue
            found = match(net) if net != root or leaf is not None else None
            if found is not None:
                leaves[net] = (found, "functional")
                counts["leaves_functional"] += 1
                continue
            if leaf is not None:
                raise PatchError(f"{new.path}: {net} ({leaf[0]}) has no counterpart in the old netlist")
            _, cell, pin, sources = new_graph.source[net]
            cone[net] = (cell, pin, sources)
            stack.extend(sources)
    return changed, unchanged, cone, leaves, patch_inputs


def write_outputs(args, result, old, new, changed, unchanged, added, removed, renamed,
                  net_counts, new_clocks, new_register_points, elapsed):
    eco = result["eco"]
    eco_names = eco.names
    leaves = []
    written = set()
    for net, (old_net, how) in sorted(result["leaves"].items(), key=lambda item: int(eco_names[item[0]][5:])):
        if eco_names[net] in written:
            continue
        written.add(eco_names[net])
        entry = {"net": eco_names[net]}
        if old_net.startswith("eco_pold:"):
            name, pin = old.driver[old_net[len("eco_pold:"):]]
            entry.update({"kind": "cell", "instance": name, "pin": pin})
        elif old_net in result.get("points", {}):
            entry.update({"kind": "point", "old_net": old_net})
        else:
            entry.update(leaf_entry(old, old_net))
        entry["match"] = how
        leaves.append(entry)
    for name, old_net in result.get("extra_leaves", {}).items():
        entry = {"net": name}
        entry.update(leaf_entry(old, old_net))
        entry["match"] = "structural"
        leaves.append(entry)
    for name, key in result.get("endpoint_leaves", {}).items():
        if key[0] == "pin":
            leaves.append({"net": name, "kind": "endpoint", "instance": key[1], "pin": key[2]})
        else:
            leaves.append({"net": name, "kind": "endpoint_port", "name": key[1]})
    leaves.sort(key=lambda leaf: int(leaf["net"][5:]))

    # Keep only the leaves the patch reads, because the old cones of the analysis reach further
    if args.mode == "rectify":
        used = {net for _, _, pins in result["patch_cells"] for net in pins.values()}
        used |= set(result["endpoint_nets"].values())
        leaves = [leaf for leaf in leaves if leaf["net"] in used]
    for target, net in sorted(result["const_nets"].items()):
        leaves.append({"net": net, "kind": "const", "value": int(target[-1]), "match": "structural"})

    cells = [{"name": name, "type": cell_type, "pins": dict(sorted(pins.items()))}
             for name, cell_type, pins in result["patch_cells"]]
    registers = []
    patch_inputs = result["patch_inputs"]
    qn_of = {leaf[1][1]: eco_names[net] for net, leaf in patch_inputs.items()}
    for name in added:
        cell_type, pins = new.instances[name]
        qn = qn_of.get(name) or eco.fresh()
        registers.append({"name": name, "type": cell_type, "d": result["endpoint_nets"][("pin", name, "D")],
                          "qn": qn, "clock": clock_source(new, new_clocks[name])})

    endpoints = []
    points = []
    rewired = 0
    for key, net in changed:
        if key in new_register_points:
            continue
        target = result["endpoint_nets"][key]
        if key[0] == "pure":
            continue
        if key[0] == "point":
            driver = result["points"][key[1]]
            points.append({"instance": driver[0], "pin": driver[1], "old_net": key[1], "net": target})
            continue
        if net in result["leaves"]:
            rewired += 1
        if key[0] == "pin":
            endpoints.append({"kind": "pin", "instance": key[1], "pin": key[2], "net": target})
        else:
            endpoints.append({"kind": "port", "name": key[1], "net": target})

    by_type = {}
    for cell in cells:
        by_type[cell["type"]] = by_type.get(cell["type"], 0) + 1
    cone_by_type = {}
    for _, cell_type, _ in result["cone_cells"]:
        cone_by_type[cell_type] = cone_by_type.get(cell_type, 0) + 1
    summary = {
        "endpoints_changed": len(endpoints) + len(registers),
        "endpoints_rewired": rewired,
        "endpoints_unchanged_structural": unchanged["structural"],
        "endpoints_unchanged_functional": unchanged["functional"],
        "new_registers": len(registers),
        "removed_registers": len(removed),
        "registers_renamed": len(renamed),
        "new_nets_matched_structural": net_counts["structural"],
        "new_nets_matched_functional": net_counts["functional"],
        "new_nets_unmatched": net_counts["unmatched"],
        "leaves": len(leaves),
        "leaves_structural": sum(1 for leaf in leaves if leaf.get("match") == "structural"),
        "leaves_functional": sum(1 for leaf in leaves if leaf.get("match") == "functional"),
        "leaves_endpoint": sum(1 for leaf in leaves if leaf["kind"] in ("endpoint", "endpoint_port")),
        "cone_cells_by_type": dict(sorted(cone_by_type.items())),
        "patch_cells_by_type": dict(sorted(by_type.items())),
        "patch_cells": len(cells),
        "seconds": round(elapsed, 1),
    }
    summary["mode"] = args.mode
    rectification = None
    if args.mode == "rectify":
        forms = [entry["form"] for entry in result["report"]]
        summary["endpoints_candidate"] = len(forms)
        summary["endpoints_dropped"] = forms.count("dropped")
        summary["endpoints_patched"] = len(forms) - forms.count("dropped")
        rectification = [
            dict({"kind": "pin", "instance": entry["endpoint"][1], "pin": entry["endpoint"][2]}
                 if entry["endpoint"][0] == "pin" else {"kind": "port", "name": entry["endpoint"][1]},
                 form=entry["form"], cells=entry["cells"]) for entry in result["report"]]
    kept = result.get("kept", [])
    if args.mode == "points":
        summary["points"] = len(points)
        summary["kept_pins"] = len(kept)
    patch = {"cells": cells, "leaves": leaves, "registers": registers, "endpoints": endpoints, "points": points,
             "kept": kept,
             "removed_registers": removed, "renamed_registers": [{"old": o, "new": n} for n, o in sorted(renamed.items())],
             "summary": summary}
    if rectification is not None:
        patch["rectification"] = rectification
    with open(os.path.join(args.out, "patch.json"), "w") as stream:
        json.dump(patch, stream, indent=1)
        stream.write("\n")

    # Readable patch module
    inputs = [leaf["net"] for leaf in leaves] + [register["qn"] for register in registers]
    outputs = sorted({endpoint["net"] for endpoint in endpoints + points} | {register["d"] for register in registers},
                     key=lambda net: int(net[5:]))
    outputs = [net for net in outputs if net not in inputs]
    header = ["// ECO patch from scripts/eco_patch.py, generated; do not edit",
              f"// old {args.old}", f"// new {args.new}"]
    path = os.path.join(args.out, "patch.v")
    write_module(path, "eco_patch", inputs, outputs,
                 [(cell["name"], cell["type"], cell["pins"]) for cell in cells], result["assigns"])
    with open(path) as stream:
        body = stream.read()
    with open(path, "w") as stream:
        stream.write("\n".join(header) + "\n" + body)

    if points:
        progress(f"points {len(points)}: " + ", ".join(f"{point['instance']}/{point['pin']}" for point in points[:8])
                 + (" ..." if len(points) > 8 else ""))
    progress(f"endpoints changed {summary['endpoints_changed']} (rewired {rewired}, new registers "
             f"{len(registers)}), unchanged {unchanged['structural']} structurally and "
             f"{unchanged['functional']} functionally")
    progress(f"removed registers {len(removed)}, leaves {len(leaves)} "
             f"({summary['leaves_structural']} structural, {summary['leaves_functional']} functional)")
    progress("cone cells " + (", ".join(f"{k} {v}" for k, v in summary["cone_cells_by_type"].items()) or "none"))
    progress("patch cells " + (", ".join(f"{k} {v}" for k, v in summary["patch_cells_by_type"].items()) or "none"))
    progress(f"wrote {args.out}/patch.json and {args.out}/patch.v")
    return summary


if __name__ == "__main__":
    sys.exit(main())
