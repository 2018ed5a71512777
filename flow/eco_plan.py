#!/usr/bin/env python3
"""Functional ECO planner"""

import argparse
import hashlib
import heapq
import json
import os
import random
import re
import sys
import time
from collections import defaultdict

PORT = "<port>"
CONSTANTS = {"1'b0": 0, "1'b1": 1}
PLAIN_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")
BIT_NAME = re.compile(r"^(.*)\[(-?\d+)\]$")


def progress(message):
    print(f"eco_plan: {message}", flush=True)


def fail(message):
    sys.exit(f"eco_plan: {message}")


# Boolean functions of the library

FUNCTION_TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]]*|[01]|[()!'*&+|^])")


class Expression:
    """Recursive descent over a Liberty function, written out as Python over bit-parallel ints."""

    def __init__(self, text):
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = FUNCTION_TOKEN.match(text, position)
            if not match:
                fail(f"cannot read the function '{text}'")
            self.tokens.append(match.group(1))
            position = match.end()
            while position < len(text) and text[position].isspace():
                position += 1
        self.index = 0
        self.names = []
        self.code = self.parse_or()
        if self.index != len(self.tokens):
            fail(f"cannot read the function '{text}'")

    def peek(self):
        return self.tokens[self.index] if self.index < len(self.tokens) else None

    def take(self):
        token = self.tokens[self.index]
        self.index += 1
        return token

    def parse_or(self):
        terms = [self.parse_xor()]
        while self.peek() in ("+", "|"):
            self.take()
            terms.append(self.parse_xor())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def parse_xor(self):
        terms = [self.parse_and()]
        while self.peek() == "^":
            self.take()
            terms.append(self.parse_and())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def parse_and(self):
        terms = [self.parse_unary()]
        while True:
            token = self.peek()
            if token in ("*", "&"):
                self.take()
                terms.append(self.parse_unary())
            elif token is not None and (token in ("(", "!", "0", "1") or token[0].isalpha() or token[0] == "_"):
                terms.append(self.parse_unary())
            else:
                break
        return terms[0] if len(terms) == 1 else "(" + " & ".join(terms) + ")"

    def parse_unary(self):
        token = self.take()
        if token == "!":
            code = f"(M ^ {self.parse_unary()})"
        elif token == "(":
            code = self.parse_or()
            if self.take() != ")":
                fail("unbalanced function")
        elif token == "0":
            code = "0"
        elif token == "1":
            code = "M"
        else:
            if token not in self.names:
                self.names.append(token)
            code = f"v{self.names.index(token)}"
        while self.peek() == "'":
            self.take()
            code = f"(M ^ {code})"
        return code

    def compile(self, constants=None):
        code = self.code
        names = list(self.names)
        for name, value in (constants or {}).items():
            if name in names:
                code = re.sub(rf"\bv{names.index(name)}\b", "0" if value == 0 else "M", code)
        arguments = ", ".join(f"v{i}" for i in range(len(names)))
        function = eval(f"lambda M{', ' if arguments else ''}{arguments}: {code}")
        return function, names


# Library cells

GROUP_LINE = re.compile(r'^\s*([A-Za-z_]\w*)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{')
ATTRIBUTE_LINE = re.compile(r'^\s*([A-Za-z_]\w*)\s*:\s*"?(.*?)"?\s*;')


def base_pin(master, bit):
    if bit in master.direction:
        return bit
    match = BIT_NAME.match(bit)
    return match.group(1) if match else bit


class Master:
    def __init__(self, name):
        self.name = name
        self.kind = "phys"
        self.direction = {}
        self.width = {}
        self.msb = {}
        self.pin_attributes = {}
        self.functions = {}
        self.flop = None
        self.gate = None
        self.clock_pins = set()
        self.buffer_input = None
        self.inverting = False

    def pin_bits(self, pin):
        if self.width.get(pin, 1) == 1 and pin not in self.msb:
            return [pin]
        return [f"{pin}[{self.msb[pin] - i}]" for i in range(self.width[pin])]

    def outputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "output"]

    def inputs(self):
        return [pin for pin, direction in self.direction.items() if direction == "input"]


# Read the groups that matter line by line, because these files keep one statement a line
def read_liberty(path, masters):
    types = {}
    stack = []
    cell = None
    record = None
    read = []
    with open(path) as stream:
        for line in stream:
            group = GROUP_LINE.match(line)
            if not group and re.match(r"^\s*statetable\b", line) and cell is not None and len(stack) == 2:
                cell.raw["statetable"] = True
            if group:
                kind, name = group.group(1), group.group(2).strip()
                stack.append((kind, name))
                if kind == "cell" and len(stack) == 2:
                    cell = Master(name)
                    cell.raw = {"pins": {}, "buses": {}, "ff": None, "latch": False, "statetable": False,
                                "gating": False}
                    masters[name] = cell
                    read.append(cell)
                    record = None
                elif kind == "type" and len(stack) == 2:
                    record = types.setdefault(name, {})
                elif cell is not None and len(stack) == 3:
                    record = None
                    if kind == "pin":
                        record = cell.raw["pins"].setdefault(name, {})
                    elif kind == "bus":
                        record = cell.raw["buses"].setdefault(name, {})
                    elif kind == "ff":
                        record = cell.raw["ff"] = {}
                    elif kind in ("latch", "statetable"):
                        cell.raw[kind] = True
                elif len(stack) <= 3:
                    record = None
            else:
                attribute = ATTRIBUTE_LINE.match(line)
                if attribute and record is not None and (len(stack) == 3 or (len(stack) == 2 and stack[-1][0] == "type")):
                    record[attribute.group(1)] = attribute.group(2).strip()
                elif attribute and cell is not None and len(stack) == 2 and attribute.group(1) == "clock_gating_integrated_cell":
                    cell.raw["gating"] = True
            opens = line.count("{") - (1 if group else 0)
            for _ in range(opens):
                stack.append(("", ""))
            for _ in range(line.count("}")):
                if stack:
                    kind, _ = stack.pop()
                    if len(stack) == 2:
                        record = None
                    if kind == "cell" and len(stack) == 1:
                        cell = None
    for master in read:
        classify(master, types)


def classify(master, types):
    raw = master.raw
    for name, attributes in raw["pins"].items():
        direction = attributes.get("direction", "")
        if direction not in ("input", "output", "inout"):
            continue
        master.direction[name] = direction
        master.width[name] = 1
        master.pin_attributes[name] = attributes
        if attributes.get("clock") == "true":
            master.clock_pins.add(name)
    for name, attributes in raw["buses"].items():
        bus_type = types.get(attributes.get("bus_type", ""), {})
        high, low = int(bus_type.get("bit_from", 0)), int(bus_type.get("bit_to", 0))
        master.direction[name] = attributes.get("direction", "")
        master.width[name] = abs(high - low) + 1
        master.msb[name] = max(high, low)
        master.pin_attributes[name] = attributes
    outputs = master.outputs()
    if raw["gating"]:
        master.kind = "gate"
        gate = {}
        for pin, attributes in master.pin_attributes.items():
            for role in ("enable", "test", "clock", "out"):
                if attributes.get(f"clock_gate_{role}_pin") == "true":
                    gate[role] = pin
        master.gate = gate
    elif raw["ff"] is not None:
        master.kind = "flop"
        ff = raw["ff"]
        state = [pin for pin in outputs if master.pin_attributes[pin].get("function", "").strip("()") in ("IQ",)]
        inverted = [pin for pin in outputs if master.pin_attributes[pin].get("function", "").strip("()") in ("IQN",)]
        scan_enable = [pin for pin, a in master.pin_attributes.items() if a.get("nextstate_type") == "scan_enable"]
        scan_in = [pin for pin, a in master.pin_attributes.items() if a.get("nextstate_type") == "scan_in"]
        expression = Expression(ff.get("next_state", ""))
        function, names = expression.compile({pin: 0 for pin in scan_enable})
        clear = ff.get("clear", "").replace(" ", "")
        clear_pin = None
        if clear:
            match = re.fullmatch(r"!\(?([A-Za-z_]\w*)\)?", clear)
            if not match:
                fail(f"{master.name}: clear '{clear}' is not an active-low pin")
            clear_pin = match.group(1)
        master.flop = {"q": state[0] if state else None, "qn": inverted[0] if inverted else None,
                       "clock": ff.get("clocked_on", "").strip(), "clear": clear_pin,
                       "preset": ff.get("preset"), "function": function, "inputs": names,
                       "scan_enable": scan_enable, "scan_in": scan_in,
                       "data": [pin for pin in names if pin not in scan_enable + scan_in]}
    elif raw["latch"] or raw["statetable"]:
        master.kind = "latch"
    elif outputs and all("function" in master.pin_attributes[pin] for pin in outputs):
        master.kind = "comb"
        for pin in outputs:
            function, names = Expression(master.pin_attributes[pin]["function"]).compile()
            master.functions[pin] = (function, names)
        inputs = master.inputs()
        if len(outputs) == 1 and len(inputs) == 1:
            text = master.pin_attributes[outputs[0]]["function"].replace(" ", "")
            if text.strip("()") == inputs[0]:
                master.buffer_input = inputs[0]
            elif text in (f"!({inputs[0]})", f"!{inputs[0]}", f"({inputs[0]})'"):
                master.buffer_input = inputs[0]
                master.inverting = True
    elif outputs:
        master.kind = "macro"
    else:
        master.kind = "phys"


# Structural Verilog

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")


class Cell:
    __slots__ = ("name", "master", "conn")

    def __init__(self, name, master, conn):
        self.name = name
        self.master = master
        self.conn = conn


class Netlist:
    def __init__(self, label):
        self.label = label
        self.top = None
        self.port_order = []
        self.port_direction = {}
        self.port_range = {}
        self.wire_range = {}
        self.wires = []
        self.assigns = []
        self.cells = {}
        self.order = []
        self.alias = {}

    def canonical(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def port_bits(self, port):
        if port in self.port_range:
            high, low = self.port_range[port]
            step = -1 if high >= low else 1
            return [f"{port}[{i}]" for i in range(high, low + step, step)]
        return [port]


def constant_bits(token):
    size, _, rest = token.partition("'")
    base = rest.lstrip("sS")[0].lower()
    digits = rest.lstrip("sS")[1:].replace("_", "")
    value = int(digits, {"b": 2, "o": 8, "d": 10, "h": 16}[base])
    width = int(size)
    return [f"1'b{(value >> i) & 1}" for i in range(width - 1, -1, -1)]


def read_verilog(path, label):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = VERILOG_TOKEN.findall(text)
    del text
    netlist = Netlist(label)
    ranges = {}
    position = 0

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            bits = []
            while True:
                if tokens[position].isdigit() and tokens[position + 1] == "{":
                    count = int(tokens[position])
                    position += 2
                    inner = []
                    while True:
                        inner += expression()
                        if tokens[position] == ",":
                            position += 1
                            continue
                        break
                    position += 1
                    bits += inner * count
                else:
                    bits += expression()
                if tokens[position] == ",":
                    position += 1
                    continue
                position += 1
                return bits
        if "'" in token:
            position += 1
            return constant_bits(token)
        name = name_of(token)
        position += 1
        if position < len(tokens) and tokens[position] == "[":
            high = int(tokens[position + 1])
            if tokens[position + 2] == ":":
                low = int(tokens[position + 3])
                position += 5
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            position += 3
            return [f"{name}[{high}]"]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        return [name]

    while tokens[position] != "module":
        position += 1
    netlist.top = name_of(tokens[position + 1])
    position += 2
    if tokens[position] == "(":
        position += 1
        while tokens[position] != ")":
            if tokens[position] != ",":
                netlist.port_order.append(name_of(tokens[position]))
            position += 1
        position += 1
    position += 1
    while True:
        token = tokens[position]
        if token == "endmodule":
            break
        if token in ("input", "output", "inout", "wire", "reg", "tri"):
            position += 1
            while tokens[position] in ("wire", "reg", "logic", "signed"):
                position += 1
            declared = None
            if tokens[position] == "[":
                declared = (int(tokens[position + 1]), int(tokens[position + 3]))
                position += 5
            while True:
                name = name_of(tokens[position])
                position += 1
                if declared:
                    ranges[name] = declared
                if token in ("input", "output", "inout"):
                    netlist.port_direction[name] = token
                    if declared:
                        netlist.port_range[name] = declared
                else:
                    netlist.wires.append(name)
                    if declared:
                        netlist.wire_range[name] = declared
                if tokens[position] == ",":
                    position += 1
                    continue
                position += 1
                break
            continue
        if token == "assign":
            position += 1
            while True:
                left = expression()
                position += 1
                right = expression()
                netlist.assigns.append((left, right))
                if tokens[position] == ",":
                    position += 1
                    continue
                position += 1
                break
            continue
        master = token
        position += 1
        if tokens[position] == "#":
            depth = 0
            position += 1
            while True:
                if tokens[position] == "(":
                    depth += 1
                elif tokens[position] == ")":
                    depth -= 1
                    if depth == 0:
                        position += 1
                        break
                position += 1
        name = name_of(tokens[position])
        position += 2
        conn = {}
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != ".":
                fail(f"{path}: {name} is connected by position, which is not read")
            pin = name_of(tokens[position + 1])
            position += 3
            if tokens[position] == ")":
                conn[pin] = []
            else:
                conn[pin] = expression()
            position += 1
        position += 2
        netlist.cells[name] = Cell(name, master, conn)
        netlist.order.append(name)
    netlist.vectors = {name for name in ranges}
    for left, right in netlist.assigns:
        for target, source in zip(left, right):
            if target != source:
                netlist.alias[target] = source
    return netlist


# Placement

def unescape_def(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    locations = {}
    pins = {}
    units = 1000.0
    section = None
    buffer = ""
    with open(path) as stream:
        for line in stream:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = float(line.split()[3])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("PINS"):
                    section = "pins"
                continue
            if line.startswith("END "):
                section = None
                buffer = ""
                if "COMPONENTS" in line and pins:
                    break
                if "PINS" in line and locations:
                    break
                continue
            buffer += line
            if ";" not in line:
                continue
            statement, buffer = buffer, ""
            parts = statement.split()
            if not parts or parts[0] != "-":
                continue
            name = unescape_def(parts[1])
            match = re.search(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", statement)
            if not match:
                continue
            point = (int(match.group(1)) / units, int(match.group(2)) / units)
            if section == "components":
                locations[name] = point
            else:
                pins[name] = point
    return locations, pins


# Connectivity, clocks and signatures

class Design:
    def __init__(self, netlist, masters, options, location=None, pin_location=None):
        self.netlist = netlist
        self.masters = masters
        self.options = options
        self.location = location or {}
        self.pin_location = pin_location or {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.pins = {}
        self.flops = {}
        self.gates = {}
        self.macros = {}
        self.combs = []
        missing = set()
        for name in netlist.order:
            cell = netlist.cells[name]
            master = masters.get(cell.master)
            if master is None:
                missing.add(cell.master)
                continue
            bits = {}
            for pin, nets in cell.conn.items():
                names = master.pin_bits(pin)
                if len(nets) > len(names):
                    nets = nets[-len(names):]
                offset = len(names) - len(nets)
                for i, net in enumerate(nets):
                    if net is not None:
                        bits[names[offset + i]] = netlist.canonical(net)
            self.pins[name] = bits
            for bit, net in bits.items():
                direction = master.direction.get(base_pin(master, bit), "input")
                if direction == "output":
                    if net in self.driver and net not in CONSTANTS:
                        fail(f"{netlist.label}: net {net} has two drivers")
                    self.driver[net] = (name, bit)
                else:
                    self.loads[net].append((name, bit))
            if master.kind == "flop":
                self.flops[name] = cell
            elif master.kind == "gate":
                self.gates[name] = cell
            elif master.kind in ("macro", "latch"):
                self.macros[name] = cell
            elif master.kind == "comb":
                self.combs.append(name)
        if missing:
            fail(f"{netlist.label}: no library cell for {', '.join(sorted(missing))}")
        self.input_bits = []
        self.output_bits = []
        for port in netlist.port_order:
            direction = netlist.port_direction.get(port)
            for bit in netlist.port_bits(port):
                net = netlist.canonical(bit)
                if direction == "input":
                    self.input_bits.append(bit)
                    self.driver[net] = (PORT, bit)
                elif direction == "output":
                    self.output_bits.append(bit)
                    self.loads[net].append((PORT, bit))
        self.clock_cache = {}

    def master_of(self, cell):
        return self.masters[self.netlist.cells[cell].master]

    def net_of(self, cell, bit):
        return self.pins[cell].get(bit)

    def is_inferred_gate(self, cell):
        return re.match(self.options.inferred_gate, cell) is not None

    # Trace a clock pin back to its root, through buffers, inverters and clock gates
    def clock_of(self, net):
        trail = []
        result = None
        while True:
            if net in self.clock_cache:
                result = self.clock_cache[net]
                break
            trail.append(net)
            source = self.driver.get(net)
            if source is None:
                result = (("open", net), ())
                break
            cell, bit = source
            if cell == PORT:
                result = (("port", bit), ())
                break
            master = self.master_of(cell)
            if master.kind == "gate":
                if self.is_inferred_gate(cell):
                    root, chain = self.clock_of(self.net_of(cell, master.gate["clock"]))
                    result = (root, chain + (cell,))
                else:
                    result = (("gate", cell), ())
                break
            if master.kind == "comb" and not master.inputs():
                function, _ = master.functions[master.outputs()[0]]
                result = (("constant", function(1)), ())
                break
            if master.buffer_input is None:
                result = (("logic", cell), ())
                break
            net = self.net_of(cell, master.buffer_input)
        for seen in trail:
            self.clock_cache[seen] = result
        return result

    def clock_root_port(self, root):
        kind, name = root
        while kind == "gate":
            master = self.master_of(name)
            (kind, name), _ = self.clock_of(self.net_of(name, master.gate["clock"]))
        return name if kind == "port" else None

    # Mark every net of the clock network, which carries no data signature
    def clock_nets(self):
        marked = set()
        ports = set()
        work = []
        for cell in list(self.flops) + list(self.gates) + list(self.macros):
            master = self.master_of(cell)
            pins = []
            if master.kind == "flop":
                pins = [master.flop["clock"]]
            elif master.kind == "gate":
                pins = [master.gate["clock"]]
                out = self.net_of(cell, master.gate["out"])
                if out:
                    work.append(out)
            else:
                pins = [bit for bit in self.pins[cell] if bit in master.clock_pins]
            for pin in pins:
                net = self.net_of(cell, pin)
                while net and net not in marked:
                    source = self.driver.get(net)
                    if source is None:
                        break
                    if source[0] != PORT and not self.master_of(source[0]).inputs():
                        break
                    marked.add(net)
                    if source[0] == PORT:
                        ports.add(source[1])
                        break
                    driver_master = self.master_of(source[0])
                    if driver_master.buffer_input is None:
                        break
                    net = self.net_of(source[0], driver_master.buffer_input)
        for net in work:
            marked.add(net)
        return marked, ports

    def signatures(self, leaf_vector, mask):
        clock_nets, clock_ports = self.clock_nets()
        self.clock_ports = clock_ports
        signature = {}
        for net, value in CONSTANTS.items():
            signature[net] = mask if value else 0
        scan_ports = set(self.options.scan_enable)
        for bit in self.input_bits:
            net = self.netlist.canonical(bit)
            if bit in clock_ports:
                signature[net] = None
            elif bit in scan_ports:
                signature[net] = leaf_vector("scan:" + bit)
            else:
                signature[net] = leaf_vector("port:" + bit)
        for cell in self.flops:
            master = self.master_of(cell)
            for role in ("q", "qn"):
                pin = master.flop[role]
                net = self.net_of(cell, pin) if pin else None
                if net:
                    value = leaf_vector("q:" + cell)
                    signature[net] = value if role == "q" else mask ^ value
        for cell in self.macros:
            master = self.master_of(cell)
            for bit, net in self.pins[cell].items():
                base = base_pin(master, bit)
                if master.direction.get(base) == "output":
                    signature[net] = leaf_vector(f"m:{cell}/{bit}")
        for cell in self.gates:
            master = self.master_of(cell)
            net = self.net_of(cell, master.gate["out"])
            if net:
                signature[net] = None
        for net in clock_nets:
            if net not in signature or signature[net] is not None:
                source = self.driver.get(net)
                if source and source[0] != PORT and self.master_of(source[0]).kind == "comb":
                    signature[net] = None

        # Evaluate the logic in topological order
        waiting = {}
        readers = defaultdict(list)
        ready = []
        for cell in self.combs:
            master = self.master_of(cell)
            count = 0
            for pin in master.inputs():
                net = self.net_of(cell, pin)
                if net is not None and net not in signature:
                    source = self.driver.get(net)
                    if source is not None and source[0] != PORT and self.master_of(source[0]).kind == "comb":
                        count += 1
                        readers[net].append(cell)
            waiting[cell] = count
            if count == 0:
                ready.append(cell)
        opened = 0
        evaluated = 0
        self.topo = {}
        while ready:
            cell = ready.pop()
            evaluated += 1
            self.topo[cell] = evaluated
            master = self.master_of(cell)
            for pin, (function, names) in master.functions.items():
                out = self.net_of(cell, pin)
                if out is None:
                    continue
                if out in signature and signature[out] is None:
                    continue
                arguments = []
                for name in names:
                    net = self.net_of(cell, name)
                    if net is None or net not in signature:
                        key = f"open:{self.netlist.label}:{cell}/{name}" if net is None else f"open:{net}"
                        if net is not None:
                            signature[net] = leaf_vector(key)
                        opened += 1
                        arguments.append(leaf_vector(key) if net is None else signature[net])
                    else:
                        arguments.append(signature[net])
                if None in arguments:
                    value = None
                else:
                    value = function(mask, *arguments)
                signature[out] = value
                for reader in readers.get(out, ()):
                    waiting[reader] -= 1
                    if waiting[reader] == 0:
                        ready.append(reader)
        if evaluated != len(self.combs):
            fail(f"{self.netlist.label}: {len(self.combs) - evaluated} cells sit on combinational loops")
        self.open_inputs = opened
        self.signature = signature
        return signature

    def sig(self, net):
        if net is None:
            return None
        if net not in self.signature:
            return None
        return self.signature[net]

    # Describe every register, gate, macro and port as the planner compares them
    def endpoints(self, mask):
        flops = {}
        for cell in self.flops:
            master = self.master_of(cell)
            flop = master.flop
            if flop["preset"]:
                fail(f"{self.netlist.label}: {cell} has a preset, which the planner does not handle")
            root, chain = self.clock_of(self.net_of(cell, flop["clock"]))
            enable = mask
            for gate in chain:
                gate_master = self.master_of(gate)
                value = self.sig(self.net_of(gate, gate_master.gate["enable"]))
                enable = None if value is None or enable is None else enable & value
            arguments = [self.sig(self.net_of(cell, pin)) for pin in flop["inputs"]]
            data = None if None in arguments else flop["function"](mask, *arguments)
            q = self.sig(self.net_of(cell, flop["q"])) if flop["q"] else None
            if data is None or enable is None or q is None:
                next_state = None
            else:
                next_state = (enable & data) | ((mask ^ enable) & q)
            clear = self.sig(self.net_of(cell, flop["clear"])) if flop["clear"] else mask
            flops[cell] = {"root": root, "chain": chain, "enable": enable, "data": data, "q": q,
                           "next": next_state, "clear": clear}
        gates = {}
        for cell in self.gates:
            if self.is_inferred_gate(cell):
                continue
            master = self.master_of(cell)
            root, chain = self.clock_of(self.net_of(cell, master.gate["clock"]))
            gates[cell] = {"enable": self.sig(self.net_of(cell, master.gate["enable"])),
                           "root": root, "chain": chain}
        macros = {}
        for cell in self.macros:
            master = self.master_of(cell)
            pins = {}
            for bit, net in self.pins[cell].items():
                base = base_pin(master, bit)
                if master.direction.get(base) != "input":
                    continue
                if base in master.clock_pins:
                    root, chain = self.clock_of(net)
                    enables = tuple(self.sig(self.net_of(g, self.master_of(g).gate["enable"])) for g in chain)
                    pins[bit] = ("clock", root, enables)
                else:
                    pins[bit] = ("data", self.sig(net))
            macros[cell] = pins
        outputs = {}
        scan = set(self.options.scan_out)
        for bit in self.output_bits:
            port = BIT_NAME.match(bit).group(1) if BIT_NAME.match(bit) else bit
            if port in scan or bit in scan:
                continue
            outputs[bit] = self.sig(self.netlist.canonical(bit))
        return {"flops": flops, "gates": gates, "macros": macros, "outputs": outputs}


def make_leaf_vector(seed, uniform_bits, biased_bits):
    cache = {}

    def leaf_vector(key):
        value = cache.get(key)
        if value is not None:
            return value
        digest = hashlib.sha256(f"{seed}/{key}".encode()).digest()
        generator = random.Random(int.from_bytes(digest[:16], "big"))
        value = generator.getrandbits(uniform_bits)
        shift = uniform_bits
        for ones, streams in ((False, 3), (True, 3), (False, 6), (True, 6)):
            part = generator.getrandbits(biased_bits)
            for _ in range(streams - 1):
                other = generator.getrandbits(biased_bits)
                part = part | other if ones else part & other
            value |= part << shift
            shift += biased_bits
        cache[key] = value
        return value

    width = uniform_bits + 4 * biased_bits
    return leaf_vector, (1 << width) - 1


def compare(old, new):
    changes = []
    flops_old, flops_new = old["flops"], new["flops"]
    for cell in sorted(set(flops_old) & set(flops_new)):
        a, b = flops_old[cell], flops_new[cell]
        reasons = []
        if a["root"] != b["root"]:
            reasons.append("clock")
        if a["next"] is None or a["next"] != b["next"]:
            reasons.append("data")
        if a["clear"] != b["clear"]:
            reasons.append("reset")
        if reasons:
            changes.append(("flop", cell, reasons))
    for cell in sorted(set(old["gates"]) & set(new["gates"])):
        a, b = old["gates"][cell], new["gates"][cell]
        if a["enable"] is None or a["enable"] != b["enable"]:
            changes.append(("gate", cell, ["enable"]))
        if a["root"] != b["root"] or len(a["chain"]) != len(b["chain"]):
            changes.append(("gate", cell, ["clock"]))
    for cell in sorted(set(old["macros"]) & set(new["macros"])):
        a, b = old["macros"][cell], new["macros"][cell]
        for bit in sorted(set(a) | set(b)):
            if a.get(bit) != b.get(bit) or (a.get(bit) and a[bit][0] == "data" and a[bit][1] is None):
                changes.append(("macro", cell, [bit]))
    for bit in sorted(set(old["outputs"]) | set(new["outputs"])):
        if old["outputs"].get(bit) != new["outputs"].get(bit) or old["outputs"].get(bit) is None:
            changes.append(("output", bit, ["data"]))
    return changes


# Plan building

class World:
    def __init__(self, leaf, mask):
        self.leaf = leaf
        self.mask = mask
        self.n_cache = {}
        self.a_cache = {}


PATTERNS = {}


# Leaf patterns that together list every assignment of the leaves, built by doubling
def exhaustive_world(keys):
    size = 1 << len(keys)
    patterns = {}
    for index, key in enumerate(keys):
        if (index, size) not in PATTERNS:
            half = 1 << index
            pattern = ((1 << half) - 1) << half
            width = half << 1
            while width < size:
                pattern |= pattern << width
                width <<= 1
            PATTERNS[(index, size)] = pattern
        patterns[key] = PATTERNS[(index, size)]
    return World(lambda key: patterns[key], (1 << size) - 1)


# Binary decision diagrams for exact checks of larger supports

class BddLimit(Exception):
    pass


class Bdd:
    def __init__(self, limit):
        self.limit = limit
        self.level = [1 << 30, 1 << 30]
        self.low = [0, 1]
        self.high = [0, 1]
        self.unique = {}
        self.cache = {}
        self.variables = {}

    def node(self, level, low, high):
        if low == high:
            return low
        key = (level, low, high)
        found = self.unique.get(key)
        if found is None:
            if len(self.level) >= self.limit:
                raise BddLimit()
            found = len(self.level)
            self.level.append(level)
            self.low.append(low)
            self.high.append(high)
            self.unique[key] = found
        return found

    def variable(self, key):
        if key not in self.variables:
            self.variables[key] = self.node(len(self.variables), 0, 1)
        return self.variables[key]

    def ite(self, f, g, h):
        if f == 1:
            return g
        if f == 0:
            return h
        if g == h:
            return g
        if g == 1 and h == 0:
            return f
        key = (f, g, h)
        found = self.cache.get(key)
        if found is not None:
            return found
        top = min(self.level[f], self.level[g], self.level[h])
        branches = []
        for side in (self.low, self.high):
            branches.append(self.ite(*[side[x] if self.level[x] == top else x for x in (f, g, h)]))
        found = self.node(top, branches[0], branches[1])
        self.cache[key] = found
        return found


class BddValue:
    __slots__ = ("bdd", "index")

    def __init__(self, bdd, index):
        self.bdd = bdd
        self.index = index

    def wrap(self, other):
        if isinstance(other, BddValue):
            return other.index
        return 1 if other else 0

    def __and__(self, other):
        return BddValue(self.bdd, self.bdd.ite(self.index, self.wrap(other), 0))

    def __or__(self, other):
        return BddValue(self.bdd, self.bdd.ite(self.index, 1, self.wrap(other)))

    def __xor__(self, other):
        other = self.wrap(other)
        return BddValue(self.bdd, self.bdd.ite(self.index, self.bdd.ite(other, 0, 1), other))

    __rand__ = __and__
    __ror__ = __or__
    __rxor__ = __xor__

    def __eq__(self, other):
        return self.index == self.wrap(other)

    def __ne__(self, other):
        return self.index != self.wrap(other)

    def __hash__(self):
        return self.index


def bdd_world(limit):
    bdd = Bdd(limit)
    return World(lambda key: BddValue(bdd, bdd.variable(key)), BddValue(bdd, 1))


class Planner:
    def __init__(self, design, reference, masters, options, mask):
        self.a = design
        self.n = reference
        self.masters = masters
        self.options = options
        self.mask = mask
        self.new_nets = []
        self.new_cells = {}
        self.new_order = []
        self.new_driver = {}
        self.reconnect = {}
        self.disconnect = []
        self.removed = []
        self.removed_set = set()
        self.cell_count = 0
        self.net_count = 0
        self.built_by_signature = {}

        self.n_to_a = {}
        self.reused = 0
        self.new_flops = []
        self.moved_flops = []
        self.changed = []
        self.scan_edits = 0
        self.notes = []
        self.new_signature = {}
        self.extra_loads = defaultdict(list)
        self.moved_away = set()
        self.forbidden = set()
        self.rectified = []
        self.rejected = 0
        self.doomed = set()
        self.tainted = set()
        self.doomed_allowed = False
        self.points_tried = 0
        self.exact_checks = 0
        self.random_checks = 0
        self.refused_reuse = 0

        # Index the A nets by signature, leaving out the clock network and undriven nets
        self.table = defaultdict(list)
        for net, value in design.signature.items():
            if value is None or net in CONSTANTS or net not in design.driver:
                continue
            self.table[value].append(net)

    def new_net(self):
        self.net_count += 1
        name = f"{self.options.prefix}net_{self.net_count}"
        self.new_nets.append(name)
        return name

    def new_cell(self, master, anchor, name=None):
        if name is None:
            self.cell_count += 1
            name = f"{self.options.prefix}{self.cell_count}"
        self.new_cells[name] = {"master": master, "pins": {}, "anchor": anchor, "place": anchor}
        self.new_order.append(name)
        return name

    def master_of(self, cell):
        if cell in self.new_cells:
            return self.masters[self.new_cells[cell]["master"]]
        return self.a.master_of(cell)

    def connect(self, cell, pin, net):
        output = self.master_of(cell).direction.get(base_pin(self.master_of(cell), pin)) == "output"
        previous = self.pin_net(cell, pin)
        if previous is not None and (cell, pin) in self.extra_loads.get(previous, []):
            self.extra_loads[previous].remove((cell, pin))
        if cell in self.new_cells:
            self.new_cells[cell]["pins"][pin] = net
        else:
            self.reconnect[(cell, pin)] = net
            self.moved_away.add((cell, pin))
        if output:
            self.new_driver[net] = (cell, pin)
        else:
            self.extra_loads[net].append((cell, pin))

    def current_loads(self, net):
        loads = [load for load in self.a.loads.get(net, []) if load not in self.moved_away]
        return loads + self.extra_loads.get(net, [])

    def current_driver(self, net):
        return self.new_driver.get(net) or self.a.driver.get(net)

    def current_signature(self, net):
        if net in self.new_signature:
            return self.new_signature[net]
        return self.a.signature.get(net)

    def pin_net(self, cell, pin):
        if cell == PORT:
            return self.a.netlist.canonical(pin)
        if cell in self.new_cells:
            return self.new_cells[cell]["pins"].get(pin)
        if (cell, pin) in self.reconnect:
            return self.reconnect[(cell, pin)]
        if (cell, pin) in self.disconnect:
            return None
        return self.a.net_of(cell, pin)

    def driver_place(self, net):
        source = self.new_driver.get(net) or self.a.driver.get(net)
        if source is None:
            return None
        cell, bit = source
        if cell == PORT:
            return self.a.pin_location.get(bit)
        if cell in self.new_cells:
            return self.new_cells[cell]["place"]
        return self.a.location.get(cell)

    def rank(self, net, anchor, constant):
        cell, _ = self.a.driver[net]
        penalty = 0
        if cell != PORT:
            master = self.a.master_of(cell)
            if constant:
                penalty = 0 if not master.inputs() else 2
            elif master.name.startswith(self.options.delay_prefix) or self.scan_only(net):
                penalty = 1
        return (penalty, distance(self.driver_place(net), anchor), net)

    def scan_only(self, net):
        loads = self.a.loads.get(net, [])
        for cell, bit in loads:
            if cell == PORT:
                return False
            master = self.a.master_of(cell)
            if master.kind == "flop" and bit in master.flop["scan_in"]:
                continue
            if master.buffer_input and not master.inverting:
                continue
            return False
        return bool(loads)

    # Find or build an A net with the function of a net, or a made-up node, of the new netlist
    def resolve(self, node, anchor):
        if isinstance(node, str) and node in self.n_to_a:
            return self.n_to_a[node]
        if node[0] == "net":
            return node[1]
        value = self.node_signature(node)
        if value is None:
            fail(f"no data signature for {node} of the new netlist")
        allowed = [net for net in self.table.get(value, []) if net not in self.forbidden]
        constant = value in (0, self.mask)
        for net in sorted(allowed, key=lambda net: self.rank(net, anchor, constant))[:self.options.reuse_tries]:
            if self.same_function(("net", net), node):
                self.reused += 1
                return net
            self.refused_reuse += 1
        built = self.built(value, node)
        if built:
            return built
        master, inputs = self.node_driver(node)

        # Pass through the new netlist's buffers, which the layout's own repair replaces
        library = self.masters[master]
        if library.buffer_input and not library.inverting:
            return self.resolve(inputs[library.buffer_input], anchor)

        # Invert an existing net rather than copy a cone that A lacks
        complement = self.mask ^ value
        inverted = [net for net in self.table.get(complement, []) if net not in self.forbidden]
        source = None
        if inverted and not all(self.available(operand) for operand in inputs.values()):
            for net in sorted(inverted, key=lambda net: self.rank(net, anchor, False))[:self.options.reuse_tries]:
                if self.same_function((self.options.inverter, {"A": ("net", net)}), node):
                    source = net
                    break
                self.refused_reuse += 1
        if source is not None:
            inverter = self.masters[self.options.inverter]
            cell = self.new_cell(inverter.name, anchor)
            out = self.new_net()
            self.connect(cell, inverter.inputs()[0], source)
            self.connect(cell, inverter.outputs()[0], out)
            self.built_by_signature.setdefault(value, []).append(out)
            self.new_signature[out] = value
            return out

        sources = {pin: self.resolve(inputs[pin], anchor) for pin in sorted(inputs)}
        built = self.built(value, node)
        if built:
            return built
        cell = self.new_cell(master, anchor)
        out = self.new_net()
        self.connect(cell, library.outputs()[0], out)
        for pin in sorted(sources):
            self.connect(cell, pin, sources[pin])
        self.built_by_signature.setdefault(value, []).append(out)
        self.new_signature[out] = value
        return out

    # Return a net built earlier for the same function, checked exactly because signatures can alias
    def built(self, value, node):
        for net in self.built_by_signature.get(value, []):
            if net not in self.forbidden and self.same_function(("net", net), node):
                return net
        return None

    # Count the cells that resolving a node would add
    def build_cost(self, node, seen):
        if isinstance(node, str) and node in self.n_to_a:
            return 0
        if node[0] == "net":
            return 0
        value = self.node_signature(node)
        if value is None:
            return float("inf")
        if value in self.table or value in self.built_by_signature or value in seen:
            return 0
        if isinstance(node, str):
            source = self.n.driver.get(node)
            if source is None or source[0] == PORT or self.n.master_of(source[0]).kind != "comb":
                return float("inf")
        master, inputs = self.node_driver(node)
        library = self.masters[master]
        if library.buffer_input and not library.inverting:
            return self.build_cost(inputs[library.buffer_input], seen)
        seen.add(value)
        if (self.mask ^ value) in self.table and not all(self.available(operand) for operand in inputs.values()):
            return 1
        return 1 + sum(self.build_cost(inputs[pin], seen) for pin in sorted(inputs))

    def available(self, node):
        if isinstance(node, str) and node in self.n_to_a:
            return True
        if node[0] == "net":
            return True
        value = self.node_signature(node)
        return value in self.table or value in self.built_by_signature

    def node_signature(self, node):
        if isinstance(node, str):
            return self.n.sig(node)
        if node[0] == "net":
            return self.current_signature(node[1])
        master, operands = node
        function, names = self.masters[master].functions[self.masters[master].outputs()[0]]
        values = [self.node_signature(operands[name]) for name in names]
        return None if None in values else function(self.mask, *values)

    def node_driver(self, node):
        if not isinstance(node, str):
            return node
        source = self.n.driver.get(node)
        if source is None or source[0] == PORT:
            fail(f"{node} of the new netlist has no counterpart in A and no cell to copy")
        cell, _ = source
        master = self.n.master_of(cell)
        if master.kind != "comb" or len(master.outputs()) != 1:
            fail(f"{node} of the new netlist comes from {cell} ({master.name}), which has no counterpart in A")
        inputs = {pin: self.n.net_of(cell, pin) for pin in master.inputs()}
        for pin, net in inputs.items():
            if net is None:
                fail(f"{cell} of the new netlist has {pin} open")
        return master.name, inputs

    # Move the loads of one or two A nets inside a group's cone onto new functions. A site lists the loads
    # that take one new function, each with a flag where it takes the complement instead

    def cone(self, design, net, limit, current):
        depth = {net: 0}
        order = [net]
        index = 0
        while index < len(order) and len(order) < limit:
            net = order[index]
            index += 1
            source = self.current_driver(net) if current else design.driver.get(net)
            if source is None or source[0] == PORT:
                continue
            master = self.master_of(source[0]) if current else design.master_of(source[0])
            if master.kind != "comb":
                continue
            for pin in master.inputs():
                upstream = self.pin_net(source[0], pin) if current else design.net_of(source[0], pin)
                if upstream is not None and upstream not in depth:
                    depth[upstream] = depth[net] + 1
                    order.append(upstream)
        return order

    def readers(self, cell, pin):
        if cell in self.new_cells:
            return []
        return endpoint_keys(self.a, cell, pin, self.gate_sinks, self.options)

    # Return an endpoint's value and the new netlist's, or None where nothing is wanted
    def endpoint_value(self, key, value):
        kind = key[0]
        if kind in ("flop", "clear"):
            cell = key[1]
            wanted = self.n_flops.get(cell)
            if wanted is None or cell in self.moves or cell in self.new_cells:
                return None
            info = self.a_flops[cell]
            if kind == "clear":
                return value(cell, self.a.master_of(cell).flop["clear"]), wanted["clear"]
            if info["root"] != wanted["root"]:
                return None
            data = value(cell, self.a.master_of(cell).flop["data"][0])
            enable = self.mask
            for gate in info["chain"]:
                enable &= value(gate, self.a.master_of(gate).gate["enable"])
            return next_state(dict(info, data=data), enable, self.mask), wanted["next"]
        if kind == "gate":
            return value(key[1], self.a.master_of(key[1]).gate["enable"]), self.n_gates[key[1]]["enable"]
        if kind == "macro":
            return value(key[1], key[2]), self.n_macros[key[1]][key[2]][1]
        if kind == "output":
            return value(PORT, key[1]), self.n_outputs.get(key[1])
        return None

    def pin_values(self, overrides, values):
        def value(cell, pin):
            if (cell, pin) in overrides:
                return overrides[(cell, pin)]
            net = self.a.netlist.canonical(pin) if cell == PORT else self.pin_net(cell, pin)
            if net in values:
                return values[net]
            return self.current_signature(net)
        return value

    # Re-simulate the logic after some input pins take new values
    def propagate(self, overrides):
        values = {}

        def value(net):
            if net in values:
                return values[net]
            return self.current_signature(net)

        touched = set()
        queue = []
        for cell, pin in overrides:
            touched.add((cell, pin))
            if cell != PORT and self.master_of(cell).kind == "comb":
                queue.append((self.a.topo.get(cell, 0), cell))
        heapq.heapify(queue)
        queued = {cell for _, cell in queue}
        evaluations = 0
        while queue:
            _, cell = heapq.heappop(queue)
            queued.discard(cell)
            evaluations += 1
            if evaluations > self.options.rectify_evaluations:
                return None, None
            master = self.master_of(cell)
            for out_pin, (function, names) in master.functions.items():
                out = self.pin_net(cell, out_pin)
                if out is None:
                    continue
                arguments = []
                for name in names:
                    if (cell, name) in overrides:
                        arguments.append(overrides[(cell, name)])
                    else:
                        arguments.append(value(self.pin_net(cell, name)))
                result = None if None in arguments else function(self.mask, *arguments)
                if result == value(out):
                    continue
                values[out] = result
                for load in self.current_loads(out):
                    touched.add(load)
                    if load[0] != PORT and load[0] not in queued and self.master_of(load[0]).kind == "comb":
                        queued.add(load[0])
                        heapq.heappush(queue, (self.a.topo.get(load[0], 0), load[0]))

        endpoints = set()
        for cell, pin in touched:
            for key in self.readers(cell, pin):
                endpoints.add(key)
        return values, endpoints

    def endpoint_net(self, design, key):
        kind = key[0]
        if kind == "flop":
            return design.net_of(key[1], design.master_of(key[1]).flop["data"][0])
        if kind == "clear":
            return design.net_of(key[1], design.master_of(key[1]).flop["clear"])
        if kind == "gate":
            return design.net_of(key[1], design.master_of(key[1]).gate["enable"])
        if kind == "macro":
            return design.net_of(key[1], key[2])
        return design.netlist.canonical(key[1])

    def endpoint_pin(self, key):
        kind = key[0]
        if kind == "flop":
            return (key[1], self.a.master_of(key[1]).flop["data"][0])
        if kind == "clear":
            return (key[1], self.a.master_of(key[1]).flop["clear"])
        if kind == "gate":
            return (key[1], self.a.master_of(key[1]).gate["enable"])
        if kind == "macro":
            return (key[1], key[2])
        return (PORT, key[1])

    def check_overrides(self, overrides, group):
        values, endpoints = self.propagate(overrides)
        if values is None:
            return None
        value = self.pin_values(overrides, values)
        fixed = []
        for key in sorted(endpoints | set(group), key=str):
            result = self.endpoint_value(key, value)
            ok = None if result is None else result[0] == result[1]
            if key in group:
                if not ok:
                    return None
                fixed.append(key)
            elif ok is False and key not in self.broken:
                return None
            elif ok and key in self.broken:
                fixed.append(key)
        return values, fixed

    # Find the values each endpoint lets the sites take, from runs with every site's loads held at constants
    def allowances(self, sites, group):
        runs = []
        for combo in range(1 << len(sites)):
            overrides = {}
            for index, entries in enumerate(sites):
                constant = self.mask if combo >> index & 1 else 0
                for load, inverted in entries:
                    overrides[load] = self.mask ^ constant if inverted else constant
            values, endpoints = self.propagate(overrides)
            if values is None:
                return None
            runs.append((self.pin_values(overrides, values), endpoints))
        keys = set(group)
        for _, endpoints in runs:
            keys |= endpoints
        mandatory = [self.mask] * len(runs)
        allowed = {}
        for key in sorted(keys, key=str):
            if key not in group and key in self.broken:
                continue
            results = [self.endpoint_value(key, value) for value, _ in runs]
            if key not in group and None in results:
                continue
            if any(result is None or None in result for result in results):
                if key in group:
                    continue
                return None
            good = [self.mask ^ (result[0] ^ result[1]) for result in results]
            if key in group:
                if union(good) == self.mask:
                    allowed[key] = good
            else:
                mandatory = [have & value for have, value in zip(mandatory, good)]
        if union(mandatory) != self.mask:
            return None
        return mandatory, allowed

    # Pick the group endpoints that one set of site values can fix together
    def agreeing(self, mandatory, allowed, keys):
        keys = [key for key in keys if key in allowed]
        combined = mandatory
        for key in keys:
            combined = [have & value for have, value in zip(combined, allowed[key])]
        if union(combined) == self.mask:
            return combined, keys

        # Add the endpoints that clash with the fewest others first, so that a few odd bits do not block a bank
        clashes = {key: 0 for key in keys}
        for index, first in enumerate(keys):
            base = [have & value for have, value in zip(mandatory, allowed[first])]
            for second in keys[index + 1:]:
                if union([have & value for have, value in zip(base, allowed[second])]) != self.mask:
                    clashes[first] += 1
                    clashes[second] += 1
        combined = mandatory
        chosen = []
        for key in sorted(keys, key=lambda key: (clashes[key], str(key))):
            trial = [have & value for have, value in zip(combined, allowed[key])]
            if union(trial) == self.mask:
                combined = trial
                chosen.append(key)
        return combined, chosen

    # List the endpoints that still read a removed register through the present connections
    def stale_endpoints(self):
        keys = set()
        seen = set()
        work = sorted(self.pin_net(cell, pin) for cell in self.doomed for pin in self.master_of(cell).outputs()
                      if self.pin_net(cell, pin) is not None)
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in self.current_loads(net):
                if cell in self.doomed:
                    continue
                if cell != PORT and self.master_of(cell).kind == "comb":
                    work += [self.pin_net(cell, out) for out in self.master_of(cell).outputs()]
                elif cell != PORT and self.master_of(cell).kind == "gate" and self.a.is_inferred_gate(cell):
                    fail(f"the enable of {cell} still reads logic of a removed register")
                else:
                    keys.update(self.readers(cell, pin))
        return sorted(keys, key=str)

    def downstream(self, loads):
        seen = set()
        work = [cell for cell, _ in loads if cell != PORT]
        cells = set()
        while work:
            cell = work.pop()
            if cell in cells or self.master_of(cell).kind != "comb":
                continue
            cells.add(cell)
            for pin in self.master_of(cell).outputs():
                net = self.pin_net(cell, pin)
                if net is None or net in seen:
                    continue
                seen.add(net)
                work += [load for load, _ in self.current_loads(net) if load != PORT]
        return seen

    # Check independently: endpoints re-evaluated from their leaves

    def fresh_leaf(self, world, design, net, source):
        if net in CONSTANTS:
            return world.mask if CONSTANTS[net] else 0
        if source is None:
            return world.leaf("open:" + net)
        cell, bit = source
        if cell == PORT:
            if bit in design.clock_ports:
                return None
            if bit in self.options.scan_enable:
                return world.leaf("scan:" + bit)
            return world.leaf("port:" + bit)
        master = self.masters[self.new_cells[cell]["master"]] if cell in self.new_cells else design.master_of(cell)
        if master.kind == "flop":
            if design is self.a and cell in self.doomed and not self.doomed_allowed:
                return None
            value = world.leaf("q:" + cell)
            return value if bit == master.flop["q"] else world.mask ^ value
        if master.kind in ("macro", "latch"):
            return world.leaf(f"m:{cell}/{bit}")
        return None

    def fresh_value(self, world, net, current, override, cache):
        if net in cache:
            return cache[net]
        stack = [net]
        while stack:
            net = stack[-1]
            if net in cache:
                stack.pop()
                continue
            source = self.current_driver(net) if current else self.n.driver.get(net)
            design = self.a if current else self.n
            master = None
            if source is not None and source[0] != PORT:
                master = self.master_of(source[0]) if current else self.n.master_of(source[0])
            if master is None or master.kind != "comb":
                cache[net] = self.fresh_leaf(world, design, net, source)
                stack.pop()
                continue
            cell = source[0]
            function, names = master.functions[source[1]]
            arguments = []
            pending = False
            for name in names:
                if current and (cell, name) in override:
                    arguments.append(override[(cell, name)])
                    continue
                upstream = self.pin_net(cell, name) if current else self.n.net_of(cell, name)
                if upstream is None:
                    arguments.append(world.leaf(f"open:{cell}/{name}"))
                elif upstream in cache:
                    arguments.append(cache[upstream])
                else:
                    stack.append(upstream)
                    pending = True
            if pending:
                continue
            stack.pop()
            cache[net] = None if None in arguments else function(world.mask, *arguments)
        return cache[net]

    def fresh_node(self, world, node):
        if isinstance(node, str):
            if node in self.n_to_a:
                return self.fresh_value(world, self.n_to_a[node], True, {}, world.a_cache)
            return self.fresh_value(world, node, False, {}, world.n_cache)
        if node[0] == "net":
            return self.fresh_value(world, node[1], True, {}, world.a_cache)
        master, operands = node
        function, names = self.masters[master].functions[self.masters[master].outputs()[0]]
        values = [self.fresh_node(world, operands[name]) for name in names]
        return None if None in values else function(world.mask, *values)

    def fresh_endpoint(self, world, key, override, cache):
        def here(cell, pin):
            if (cell, pin) in override:
                return override[(cell, pin)]
            net = self.a.netlist.canonical(pin) if cell == PORT else self.pin_net(cell, pin)
            return self.fresh_value(world, net, True, override, cache)

        def there(cell, pin):
            net = self.n.netlist.canonical(pin) if cell == PORT else self.n.net_of(cell, pin)
            return self.fresh_value(world, net, False, {}, world.n_cache)

        kind = key[0]
        if kind in ("flop", "clear"):
            cell = key[1]
            wanted = self.n_flops.get(cell)
            if wanted is None or cell in self.moves or cell in self.new_cells:
                return None
            info = self.a_flops[cell]
            if kind == "clear":
                return here(cell, self.a.master_of(cell).flop["clear"]), there(cell, self.n.master_of(cell).flop["clear"])
            if info["root"] != wanted["root"]:
                return None
            q = world.leaf("q:" + cell)
            results = []
            for side, design, chain in ((here, self.a, info["chain"]), (there, self.n, wanted["chain"])):
                enable = world.mask
                for gate in chain:
                    value = side(gate, design.master_of(gate).gate["enable"])
                    enable = None if value is None or enable is None else enable & value
                data = side(cell, design.master_of(cell).flop["data"][0])
                if None in (enable, data):
                    results.append(None)
                else:
                    results.append((enable & data) | ((world.mask ^ enable) & q))
            return tuple(results)
        if kind == "gate":
            return here(key[1], self.a.master_of(key[1]).gate["enable"]), there(key[1], self.n.master_of(key[1]).gate["enable"])
        if kind == "macro":
            return here(key[1], key[2]), there(key[1], key[2])
        if kind == "output":
            return here(PORT, key[1]), there(PORT, key[1])
        return None

    # Compare exactly over every pattern of a small support, else with decision diagrams, else with long random vectors
    def settle(self, compare):
        collected = set()
        collector = World(lambda key: collected.add(key) or 0, 1)
        if compare(collector) is None:
            return False
        if len(collected) <= self.options.exact_support:
            self.exact_checks += 1
            return compare(exhaustive_world(sorted(collected))) is True
        try:
            result = compare(bdd_world(self.options.bdd_nodes))
            self.exact_checks += 1
            return result is True
        except BddLimit:
            self.random_checks += 1
            return compare(self.long_world) is True

    # Check a fix exactly, with each site's loads given its node's value or the complement of it
    def verify(self, sites, nodes, group):
        loads = [load for entries in sites for load, _ in entries]
        reached = self.downstream(loads)
        keys = set(group)
        for load in loads:
            keys.update(self.readers(*load))
        for net in reached:
            for load in self.current_loads(net):
                keys.update(self.readers(*load))
        if len(keys) > self.options.rectify_endpoints:
            return False

        def compare(world):
            override = {}
            for entries, node in zip(sites, nodes):
                value = self.fresh_node(world, node)
                if value is None:
                    return None
                for load, inverted in entries:
                    override[load] = world.mask ^ value if inverted else value
            cache = {}
            for key in sorted(keys, key=str):
                result = self.fresh_endpoint(world, key, override, cache)
                if result is None:
                    if key in group:
                        return None
                    continue
                if None in result:
                    return None
                if result[0] != result[1] and (key in group or key not in self.broken):
                    return False
            return True

        # Let removed registers count as leaves here, because the logic they leave behind is rebuilt at the end
        self.doomed_allowed = True
        try:
            return self.settle(compare)
        finally:
            self.doomed_allowed = False

    def same_function(self, first, second):
        def compare(world):
            here = self.fresh_node(world, first)
            there = self.fresh_node(world, second)
            if here is None or there is None:
                return None
            return here == there

        return self.settle(compare)

    # List the endpoints that some nets reach through logic
    def reached(self, design, start, gate_sinks):
        keys = set()
        seen = set()
        work = list(start)
        while work:
            net = work.pop()
            if net in seen:
                continue
            seen.add(net)
            for cell, pin in design.loads.get(net, []):
                if cell != PORT and design.master_of(cell).kind == "comb":
                    work += [design.net_of(cell, out) for out in design.master_of(cell).outputs()]
                else:
                    keys.update(endpoint_keys(design, cell, pin, gate_sinks, self.options))
        return keys

    # List the endpoints behind logic that only one side has, where equal signatures may hide a rare difference
    def suspects(self, added):
        a, n = self.a, self.n
        n_values = {value for value in n.signature.values() if value is not None}
        a_values = {value for value in a.signature.values() if value is not None}

        # A function whose complement the other side has is only an inverter pair of the repair
        def one_sided(design, values):
            return [net for net, value in design.signature.items()
                    if value is not None and value not in values and (self.mask ^ value) not in values]

        from_a = self.reached(a, one_sided(a, n_values), self.gate_sinks)
        from_n = self.reached(n, one_sided(n, a_values), self.n_gate_sinks)

        # Compare first what reads an added register, which can match A only where the register is masked
        outputs = [n.net_of(cell, pin) for cell in added for pin in n.master_of(cell).outputs()]
        from_added = self.reached(n, [net for net in outputs if net is not None], self.n_gate_sinks)
        return sorted(from_a | from_n | from_added,
                      key=lambda key: (key not in from_added, key not in from_n, key not in from_a, str(key)))

    def endpoint_differs(self, key):
        def compare(world):
            result = self.fresh_endpoint(world, key, {}, {})
            if result is None:
                return True
            if None in result:
                return None
            return result[0] == result[1]

        return not self.settle(compare)

    # Follow buffers and inverters up to the net that a whole buffer tree copies
    def tree_root(self, net):
        seen = {net}
        while True:
            source = self.current_driver(net)
            if source is None or source[0] == PORT:
                return net
            master = self.master_of(source[0])
            if master.kind != "comb" or master.buffer_input is None:
                return net
            upstream = self.pin_net(source[0], master.buffer_input)
            if upstream is None or upstream in seen or self.current_signature(upstream) is None:
                return net
            seen.add(upstream)
            net = upstream

    # Fix a share of a group where that takes fewer cells than rebuilding it, and return the endpoints fixed
    def rectify(self, members, alone=False):
        limit = self.options.rectify_cone
        budget = self.options.rectify_alone_points if alone else self.options.rectify_points
        a_cones = {}
        n_cones = []
        for key in members:
            a_cone = self.cone(self.a, self.pin_net(*self.endpoint_pin(key)), limit, True)
            n_cone = self.cone(self.n, self.endpoint_net(self.n, key), limit, False)
            if a_cone and a_cone[0] is not None and n_cone and n_cone[0] is not None:
                a_cones[key] = a_cone
                n_cones.append(n_cone)
        members = [key for key in members if key in a_cones]
        if not members:
            return None

        # Rank the points by the endpoints they reach
        cover = defaultdict(list)
        position = {}
        for key in members:
            for index, net in enumerate(a_cones[key]):
                cover[net].append(key)
                position[net] = min(position.get(net, index), index)
        points = sorted((net for net in cover if self.current_signature(net) is not None),
                        key=lambda net: (-len(cover[net]), position[net], net))
        cone_cells = set()
        for net in cover:
            source = self.current_driver(net)
            if source and source[0] != PORT:
                cone_cells.add(source[0])
        group_pins = {self.endpoint_pin(key) for key in members}

        # Candidate functions: nets of the new netlist's cones, their complements, or either combined with the point
        targets = {}
        for cone in n_cones:
            for net in cone:
                value = self.n.sig(net)
                if value is not None and value not in targets:
                    targets[value] = net
        menu = []
        for value, net in targets.items():
            cost = self.build_cost(net, set())
            if cost == float("inf"):
                continue
            menu.append((cost, 0, net, "target", value))
            menu.append((cost + 1, 1, net, "inverse", value))
            for name, _ in OPERATIONS:
                menu.append((cost + 1, 2, net, name, value))
        menu.append((1, 3, "", "not", None))
        menu.sort(key=lambda item: item[:4])
        seen = set()
        rebuild = {key: self.build_cost(self.wanted_node(key), seen) for key in sorted(members, key=str)}
        if sum(rebuild.values()) < self.options.rectify_above:
            return None
        search = {"menu": menu, "rebuild": rebuild, "best": None}

        def site(net):
            return [load for load in self.current_loads(net)
                    if load[0] != PORT and (load[0] in cone_cells or load in group_pins)]

        # Index the points by function
        by_value = defaultdict(list)
        for net in points:
            by_value[self.current_signature(net)].append(net)
        roots = {net: self.tree_root(net) for net in points}

        # Try single points first, then a point with a copy or complement that has a tree of its own
        for point in points[:budget]:
            best = search["best"]
            if best and best["total"] < 1 and len(best["covered"]) == len(members):
                break
            if self.points_tried >= self.options.rectify_limit:
                break
            loads = site(point)
            if not loads:
                continue
            self.points_tried += 1
            keys = cover[point]
            own = point if point not in self.tainted else None
            found = self.single_fix([[(load, False) for load in loads]], [point], keys, own, search)
            if found is not None and len(found) == len(keys):
                continue
            value = self.current_signature(point)
            partners = [net for net in by_value.get(value, []) + by_value.get(self.mask ^ value, [])
                        if roots[net] != roots[point]]
            for partner in partners[:self.options.rectify_partners]:
                partner_loads = [load for load in site(partner) if load not in loads]
                if not partner_loads:
                    continue
                self.points_tried += 1
                inverted = self.current_signature(partner) != value
                entries = [(load, False) for load in loads] + [(load, inverted) for load in partner_loads]
                keys = sorted(set(cover[point]) | set(cover[partner]), key=str)
                self.single_fix([entries], [point, partner], keys, None, search)

        # Then two points with functions of their own, where the rest of the group is worth the search
        best = search["best"]
        left = sum(rebuild[key] for key in members if best is None or key not in best["covered"])
        if left >= self.options.rectify_pair_above and not alone:
            chosen = []
            for net in points[:budget]:
                if len(chosen) >= self.options.rectify_pairs:
                    break
                if site(net) and all(roots[net] != roots[other] for other in chosen):
                    chosen.append(net)
            fanin = {net: set(self.cone(self.a, net, limit, True)) for net in chosen}
            for index, first in enumerate(chosen):
                for second in chosen[index + 1:]:
                    if self.points_tried >= self.options.rectify_limit:
                        break
                    if second in fanin[first] or first in fanin[second]:
                        continue
                    first_loads = site(first)
                    second_loads = [load for load in site(second) if load not in first_loads]
                    if not second_loads:
                        continue
                    self.points_tried += 1
                    sites = [[(load, False) for load in first_loads], [(load, False) for load in second_loads]]
                    keys = sorted(set(cover[first]) | set(cover[second]), key=str)
                    self.pair_fix(sites, [first, second], keys, search)
        best = search["best"]
        if best is None:
            return None
        return self.build_fix(best)

    # Return the value and resolver node of a menu entry for a point
    def menu_entry(self, item, point, here):
        _, _, net, name, value = item
        if name == "target":
            return value, net
        if name == "inverse":
            return self.mask ^ value, (self.options.inverter, {"A": net})
        if name == "not":
            return self.mask ^ here, operation_node(("not", point, None), self.options)
        operation = dict(OPERATIONS)[name]
        return operation(here, value, self.mask), operation_node((name, point, net), self.options)

    # Keep a verified fix when it saves more cells than the best so far
    def offer(self, search, sites, nodes, points, covered, cost):
        loads = [load for entries in sites for load, _ in entries]
        total = cost + 0.01 * len(loads)
        saving = sum(search["rebuild"].get(key, 0) for key in covered) - total
        best = search["best"]
        if saving <= 0 or (best and saving <= best["saving"]):
            return False
        if not self.verify(sites, nodes, covered):
            self.rejected += 1
            return False
        search["best"] = {"saving": saving, "total": total, "sites": sites, "nodes": nodes, "points": points,
                          "covered": covered}
        return True

    # Find the cheapest single function for one set of sites, with the endpoints it fixes
    def single_fix(self, sites, points, keys, own, search):
        needed = self.allowances(sites, keys)
        if needed is None:
            return None
        mandatory, allowed = needed
        combined, chosen = self.agreeing(mandatory, allowed, keys)
        if not chosen:
            return None
        rebuild = search["rebuild"]
        ceiling = sum(rebuild.get(key, 0) for key in allowed)
        best = search["best"]
        if ceiling < self.options.rectify_above or (best and ceiling <= best["saving"]):
            return None
        loads = [load for entries in sites for load, _ in entries]
        must_set = self.mask ^ combined[0]
        must_clear = self.mask ^ combined[1]
        here = self.current_signature(own) if own else None

        # Reuse an A net outright where the function is known at every vector
        if must_set | must_clear == self.mask and must_set in self.table:
            forbidden = self.downstream(loads) | set(points)
            reusable = [net for net in self.table[must_set] if net not in forbidden]
            if reusable:
                covered = [key for key in keys if key in allowed and
                           not violations(allowed[key], [must_set], self.mask)]
                if self.offer(search, sites, [("net", min(reusable))], points, covered, 0):
                    return covered
        for item in search["menu"]:
            cost = item[0]
            best = search["best"]
            if cost + 0.01 * len(loads) >= ceiling - (best["saving"] if best else 0):
                break
            if item[3] not in ("target", "inverse") and here is None:
                continue
            value, node = self.menu_entry(item, own, here)
            if value & must_set != must_set or value & must_clear:
                continue
            covered = [key for key in keys if key in allowed and not violations(allowed[key], [value], self.mask)]
            if self.offer(search, sites, [node], points, covered, cost):
                return covered
        return None

    # Find two functions for two sites, the first from the menu and the second from what the first leaves open
    def pair_fix(self, sites, points, keys, search):
        needed = self.allowances(sites, keys)
        if needed is None:
            return None
        mandatory, allowed = needed
        combined, chosen = self.agreeing(mandatory, allowed, keys)
        if len(chosen) < 2:
            return None
        rebuild = search["rebuild"]
        ceiling = sum(rebuild.get(key, 0) for key in chosen)
        best = search["best"]
        if ceiling < self.options.rectify_above or (best and ceiling <= best["saving"]):
            return None
        loads = [load for entries in sites for load, _ in entries]
        plain = [item for item in search["menu"] if item[3] in ("target", "inverse")]
        current = [self.current_signature(point) for point in points]
        low_first = combined[0] | combined[2]
        high_first = combined[1] | combined[3]
        found = None
        tried = 0
        for first in plain:
            if found and first[0] >= found[0]:
                break
            if first[0] + 0.01 * len(loads) >= ceiling:
                break
            value, node = self.menu_entry(first, None, None)
            zero = self.mask ^ value
            if value == current[0] or zero & ~low_first or value & ~high_first:
                continue
            tried += 1
            if tried > self.options.rectify_pair_functions:
                break
            must_set = self.mask ^ ((zero & combined[0]) | (value & combined[1]))
            must_clear = self.mask ^ ((zero & combined[2]) | (value & combined[3]))
            for second in plain:
                cost = first[0] + second[0]
                if found and cost >= found[0]:
                    break
                other, other_node = self.menu_entry(second, None, None)
                if other == current[1] or other & must_set != must_set or other & must_clear:
                    continue
                found = (cost, value, node, other, other_node)
                break
        if found is None:
            return None
        cost, value, node, other, other_node = found
        covered = [key for key in keys if key in allowed and not violations(allowed[key], [value, other], self.mask)]
        if self.offer(search, sites, [node, other_node], points, covered, cost):
            return covered
        return None

    # Build the chosen functions away from the cone they feed, so that no loop forms, and move the loads
    def build_fix(self, best):
        sites, nodes, points, covered = best["sites"], best["nodes"], best["points"], best["covered"]
        loads = [load for entries in sites for load, _ in entries]
        self.forbidden = self.downstream(loads) | set(points)
        source = self.current_driver(points[0])
        anchor = centroid([self.a.location.get(cell) for cell, _ in loads if cell != PORT]) or \
            (self.a.location.get(source[0]) if source else None)
        nets = [self.resolve(node, anchor) for node in nodes]
        complements = {}
        for entries, net in zip(sites, nets):
            if any(inverted for _, inverted in entries):
                complements[net] = self.resolve((self.options.inverter, {"A": ("net", net)}), anchor)
        self.forbidden = set()
        moves = {}
        for entries, net in zip(sites, nets):
            for load, inverted in entries:
                moves[load] = complements[net] if inverted else net
        result = self.check_overrides({load: self.current_signature(net) for load, net in moves.items()}, covered)
        if result is None:
            fail(f"rectification at {' and '.join(points)} does not hold once built")
        values, fixed = result
        for (cell, pin), net in moves.items():
            self.connect(cell, pin, net)
        self.long_world.a_cache.clear()

        # Keep the signature index in step with the changed nets
        for changed, new_value in values.items():
            if changed in self.new_signature:
                self.new_signature[changed] = new_value
                continue
            old_value = self.a.signature.get(changed)
            if old_value in self.table and changed in self.table[old_value]:
                self.table[old_value].remove(changed)
                if not self.table[old_value]:
                    del self.table[old_value]
            self.a.signature[changed] = new_value

            # Leave nets behind removed registers out of the index, because they may still read one
            if changed not in self.tainted:
                self.table[new_value].append(changed)
        kind = "pair" if len(sites) > 1 else ("single" if len(points) == 1 else
                                               "complement" if len(complements) else "copy")
        self.rectified.append({"net": " and ".join(points), "kind": kind, "loads": len(loads),
                               "cells": round(best["total"]),
                               "fallback": round(best["saving"] + best["total"]), "endpoints": len(fixed)})
        return fixed

    def wanted_node(self, key):
        if key[0] == "flop":
            return self.n.net_of(key[1], self.n.master_of(key[1]).flop["data"][0])
        return self.endpoint_net(self.n, key)


# List the endpoints that read a pin, every register behind an inferred gate included
def endpoint_keys(design, cell, pin, gate_sinks, options):
    if cell == PORT:
        port = BIT_NAME.match(pin).group(1) if BIT_NAME.match(pin) else pin
        return [] if port in options.scan_out or pin in options.scan_out else [("output", pin)]
    master = design.master_of(cell)
    if master.kind == "flop":
        if pin in master.flop["data"]:
            return [("flop", cell)]
        return [("clear", cell)] if pin == master.flop["clear"] else []
    if master.kind == "gate":
        if pin != master.gate["enable"]:
            return []
        if design.is_inferred_gate(cell):
            return [("flop", sink) for sink, kind in gate_sinks.get(cell, []) if kind == "flop"]
        return [("gate", cell)]
    if master.kind in ("macro", "latch"):
        base = base_pin(master, pin)
        return [] if base in master.clock_pins or master.direction.get(base) != "input" else [("macro", cell, pin)]
    return []


def clock_sinks(design):
    sinks = defaultdict(list)
    for cell in list(design.flops) + list(design.gates) + list(design.macros):
        master = design.master_of(cell)
        if master.kind == "flop":
            pins = [master.flop["clock"]]
        elif master.kind == "gate":
            pins = [master.gate["clock"]]
        else:
            pins = [bit for bit in design.pins[cell] if base_pin(master, bit) in master.clock_pins]
        for pin in pins:
            net = design.net_of(cell, pin)
            if net is not None:
                _, chain = design.clock_of(net)
                if chain:
                    sinks[chain[-1]].append((cell, master.kind))
    return sinks


def union(values):
    result = 0
    for value in values:
        result |= value
    return result


# Return the vectors at which some functions of the sites take a combination that an endpoint does not allow
def violations(allowed, functions, mask):
    bad = 0
    for combo, permitted in enumerate(allowed):
        match = mask
        for index, function in enumerate(functions):
            match &= function if combo >> index & 1 else mask ^ function
        bad |= match & (mask ^ permitted)
    return bad


OPERATIONS = (
    ("and", lambda x, y, mask: x & y),
    ("or", lambda x, y, mask: x | y),
    ("and_not", lambda x, y, mask: x & (mask ^ y)),
    ("or_not", lambda x, y, mask: x | (mask ^ y)),
    ("xor", lambda x, y, mask: x ^ y),
)


# Write an operation on an A net as a node of the resolver
def operation_node(node, options):
    name, point, other = node
    here = ("net", point)
    if name == "not":
        return (options.inverter, {"A": here})
    if name == "and":
        return (options.and2, {"A": here, "B": other})
    if name == "or":
        return (options.or2, {"A": here, "B": other})
    if name == "and_not":
        return (options.nor2b, {"A": other, "B_N": here})
    if name == "or_not":
        return (options.nand2b, {"A_N": here, "B": other})
    return (options.xor2, {"A": here, "B": other})


def enable_node(reference, chain, options):
    nets = [reference.net_of(gate, reference.master_of(gate).gate["enable"]) for gate in chain]
    if not nets:
        return None
    node = nets[0]
    for net in nets[1:]:
        node = (options.and2, {options.and2_pins[0]: node, options.and2_pins[1]: net})
    return node


def distance(first, second):
    if first is None or second is None:
        return float("inf")
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points))


def register_base(name):
    name = re.sub(r"\$.*$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def next_state(info, enable, mask):
    if enable is None or info["data"] is None:
        return None
    return (enable & info["data"]) | ((mask ^ enable) & info["q"])


def plan_eco(a, n, masters, options, mask, fresh_vector):
    started = time.time()
    planner = Planner(a, n, masters, options, mask)
    planner.long_world = World(fresh_vector[0], fresh_vector[1])
    old = a.endpoints(mask)
    new = n.endpoint_list
    changes = compare(old, new)

    # Stop on changes that need more than logic
    for kind, name, reasons in changes:
        if kind == "gate" and "clock" in reasons:
            fail(f"the clock of the unit gate {name} changes, which needs a new clock tree")
        if kind == "macro":
            for bit in reasons:
                if "clock" in (new["macros"][name].get(bit, ("data",))[0], old["macros"][name].get(bit, ("data",))[0]):
                    fail(f"the clock of {name}/{bit} changes, which needs a new clock tree")
    for name in sorted(set(new["gates"]) - set(old["gates"])):
        fail(f"the new netlist has a unit clock gate {name} that A lacks")
    for name in sorted(set(new["macros"]) ^ set(old["macros"])):
        fail(f"macro {name} is in one netlist only")
    for cell, info in sorted(new["flops"].items()):
        if info["root"][0] not in ("port", "gate"):
            fail(f"the clock of {cell} in the new netlist traces to no port or unit gate")

    old_flops, new_flops = old["flops"], new["flops"]
    common = sorted(set(old_flops) & set(new_flops))
    added = sorted(set(new_flops) - set(old_flops))
    removed = sorted(set(old_flops) - set(new_flops))
    progress(f"{len(changes)} endpoints differ, {len(added)} registers added, {len(removed)} removed")

    # Keep the logic behind removed registers out of reach, because their outputs will float
    planner.doomed = set(removed)
    tainted = set()
    work = [a.net_of(cell, pin) for cell in removed for pin in a.master_of(cell).outputs()]
    while work:
        net = work.pop()
        if net is None or net in tainted:
            continue
        tainted.add(net)
        for cell, _ in a.loads.get(net, []):
            if cell != PORT and a.master_of(cell).kind == "comb":
                work += [a.net_of(cell, pin) for pin in a.master_of(cell).outputs()]
    for net in tainted:
        value = a.signature.get(net)
        if value in planner.table and net in planner.table[value]:
            planner.table[value].remove(net)
            if not planner.table[value]:
                del planner.table[value]
    planner.tainted = tainted

    # Compare the suspect endpoints exactly, and count those that differ as changed
    planner.a_flops, planner.n_flops, planner.moves = old_flops, new_flops, set()
    planner.n_gates, planner.n_macros, planner.n_outputs = new["gates"], new["macros"], new["outputs"]
    planner.gate_sinks = clock_sinks(a)
    planner.n_gate_sinks = clock_sinks(n)
    listed = set()
    for kind, name, reasons in changes:
        if kind == "flop":
            listed.add(("flop", name))
            if "reset" in reasons:
                listed.add(("clear", name))
        elif kind == "macro":
            listed.add(("macro", name, reasons[0]))
        else:
            listed.add((kind, name))
    forced = set()
    for key in sorted(planner.reached(a, tainted, planner.gate_sinks) - listed, key=str):
        if key[0] in ("flop", "clear") and (key[1] not in old_flops or key[1] not in new_flops):
            continue
        forced.add(key)
    suspects = [key for key in planner.suspects(added) if key not in listed and key not in forced]
    compared = 0
    for key in suspects:
        if key[0] in ("flop", "clear") and (key[1] not in old_flops or key[1] not in new_flops):
            continue
        if compared >= options.suspect_limit:
            break
        compared += 1
        if planner.endpoint_differs(key):
            forced.add(key)
    for key in sorted(forced, key=str):
        if key[0] == "flop":
            changes.append(("flop", key[1], ["data"]))
        elif key[0] == "clear":
            changes.append(("flop", key[1], ["reset"]))
        elif key[0] == "gate":
            changes.append(("gate", key[1], ["enable"]))
        elif key[0] == "macro":
            changes.append(("macro", key[1], [key[2]]))
        else:
            changes.append(("output", key[1], ["data"]))
    planner.suspect_count = (len(suspects), compared)
    progress(f"{compared} of {len(suspects)} endpoints behind logic of one side only compared exactly, "
             f"{len(forced)} endpoints added as changed ({time.time() - started:.0f} s)")

    # Index the clock leaves and the inferred gates of A
    gate_sinks = planner.gate_sinks
    leaves = defaultdict(set)
    for cell in a.flops:
        net = a.net_of(cell, a.master_of(cell).flop["clock"])
        if net is not None:
            leaves[a.clock_of(net)].add(net)
    leaves = {key: sorted(nets) for key, nets in leaves.items()}
    gate_enable = {}
    for cell in sorted(a.gates):
        if a.is_inferred_gate(cell):
            gate_enable[cell] = a.sig(a.net_of(cell, a.master_of(cell).gate["enable"]))

    # Give an inferred gate the new enable when every register behind it takes the same one
    retargets = {}
    for gate in sorted(gate_enable):
        sinks = gate_sinks.get(gate, [])
        if not sinks or any(kind != "flop" for _, kind in sinks):
            continue
        kept = sorted(cell for cell, _ in sinks if cell in new_flops)
        if not kept or any(len(old_flops[cell]["chain"]) != 1 for cell in kept):
            continue
        wanted = {(new_flops[cell]["root"], new_flops[cell]["enable"], len(new_flops[cell]["chain"])) for cell in kept}
        if len(wanted) != 1:
            continue
        root, enable, length = next(iter(wanted))
        if root != old_flops[kept[0]]["root"] or length != 1 or enable == gate_enable[gate]:
            continue
        if all(old_flops[cell]["next"] == new_flops[cell]["next"] for cell in kept):
            continue
        retargets[gate] = new_flops[kept[0]]["chain"][0]
        gate_enable[gate] = enable
        for cell in kept:
            info = dict(old_flops[cell], enable=enable)
            info["next"] = next_state(info, enable, mask)
            old_flops[cell] = info
    for gate in sorted(retargets):
        node = n.net_of(retargets[gate], n.master_of(retargets[gate]).gate["enable"])
        pin = a.master_of(gate).gate["enable"]
        planner.connect(gate, pin, planner.resolve(node, a.location.get(gate)))
        planner.changed.append({"kind": "gate", "name": gate, "pin": pin, "why": "enable of an inferred gate"})

    # Decide for each register whether its data, reset or clock changes
    moves = set()
    data_fixes = {}
    reset_fixes = []
    for cell in common:
        a_info, n_info = old_flops[cell], new_flops[cell]
        if a_info["clear"] != n_info["clear"] or ("clear", cell) in forced:
            reset_fixes.append(cell)
        if a_info["root"] != n_info["root"]:
            moves.add(cell)
        elif a_info["next"] is not None and a_info["next"] == n_info["next"] and ("flop", cell) not in forced:
            continue
        elif a_info["enable"] == n_info["enable"]:
            data_fixes[cell] = n.net_of(cell, n.master_of(cell).flop["data"][0])
        else:
            moves.add(cell)

    # Make the new registers first, so that cones can read them
    scan_flop = masters[options.scan_flop]
    roles = scan_flop.flop
    for cell in added:
        planner.new_cell(options.scan_flop, estimate_register_place(a, cell), name=cell)
        q_net = planner.new_net()
        planner.connect(cell, roles["q"], q_net)
        n_q = n.net_of(cell, n.master_of(cell).flop["q"])
        if n_q:
            planner.n_to_a[n_q] = q_net
            planner.new_signature[q_net] = n.sig(n_q)
        planner.new_flops.append(cell)

    # Put moved and new registers on a gate of the same enable, or on the unit clock with a hold mux
    clock_plan = {}
    for cell in sorted(moves) + added:
        info = new_flops[cell]
        n_master = n.master_of(cell)
        if len(n_master.flop["data"]) != 1:
            fail(f"{cell} of the new netlist has more than one data pin")
        n_data = n.net_of(cell, n_master.flop["data"][0])
        target = None
        if not info["chain"]:
            target = ("root", info["root"], None)
        else:
            for gate in sorted(gate_enable):
                if gate_enable[gate] != info["enable"] or (info["root"], (gate,)) not in leaves:
                    continue
                enable_net = planner.pin_net(gate, a.master_of(gate).gate["enable"])
                if planner.same_function(("net", enable_net), enable_node(n, info["chain"], options)):
                    target = ("gate", info["root"], gate)
                    break
        if target is None:
            target = ("mux", info["root"], None)
            n_q = n.net_of(cell, n_master.flop["q"])
            node = (options.mux, {options.mux_pins[0]: enable_node(n, info["chain"], options),
                                  options.mux_pins[1]: n_q, options.mux_pins[2]: n_data})
        else:
            node = n_data
        clock_plan[cell] = target
        data_fixes[cell] = node
        if cell in moves:
            planner.moved_flops.append(cell)

    # Rectify groups of broken endpoints inside A's logic where that takes fewer cells
    planner.moves = moves
    broken = {("flop", cell) for cell in data_fixes if cell in old_flops and cell not in moves}
    broken |= {("clear", cell) for cell in reset_fixes}
    for kind, name, reasons in changes:
        if kind == "gate" and "enable" in reasons:
            broken.add(("gate", name))
        elif kind == "macro":
            broken.add(("macro", name, reasons[0]))
        elif kind == "output":
            broken.add(("output", name))
    planner.broken = set(broken)
    if options.rectify:
        groups = defaultdict(list)
        for key in sorted(broken, key=str):
            if key[0] in ("flop", "clear"):
                groups[(key[0], register_base(key[1]))].append(key)
            elif key[0] == "macro":
                groups[("macro", key[1], base_pin(a.master_of(key[1]), key[2]))].append(key)
            elif key[0] == "output":
                groups[("output", register_base(key[1]))].append(key)
            else:
                groups[key].append(key)
        for name in sorted(groups, key=str):
            parts = [(groups[name], False)]
            while parts and planner.points_tried < options.rectify_limit:
                part, alone = parts.pop(0)
                members = [key for key in part if key in planner.broken]
                if not members:
                    continue

                # Fix the largest share of a part that one rectification can, then try the rest again
                fixed = planner.rectify(members, alone)
                if fixed:
                    parts.insert(0, (members, alone))
                    planner.broken -= set(fixed)
                    for key in fixed:
                        planner.changed.append({"kind": key[0], "name": key[1], "pin": key[2] if len(key) > 2 else None,
                                                "why": f"rectified at {planner.rectified[-1]['net']}"})

                # Try the endpoints of a small part one by one, because points of their own rank low in a group
                elif 1 < len(members) <= options.rectify_alone:
                    parts[0:0] = [([key], True) for key in members]
        if planner.points_tried >= options.rectify_limit:
            progress("rectification stopped at its limit of points, the rest is rebuilt")
        kinds = defaultdict(int)
        for item in planner.rectified:
            kinds[item["kind"]] += 1
        progress(f"{len(planner.rectified)} rectifications fix {len(broken) - len(planner.broken)} of "
                 f"{len(broken)} endpoints, {planner.rejected} candidates failed their check "
                 f"({time.time() - started:.0f} s)")
        progress("rectifications by kind: " + ", ".join(f"{count} {kind}" for kind, count in sorted(kinds.items())))
        for cell in list(data_fixes):
            if cell in old_flops and cell not in moves and ("flop", cell) not in planner.broken:
                del data_fixes[cell]
        reset_fixes = [cell for cell in reset_fixes if ("clear", cell) in planner.broken]

    # Fix the data, reset, gate, macro and port endpoints
    for cell in sorted(data_fixes):
        anchor = planner.new_cells[cell]["anchor"] if cell in planner.new_cells else a.location.get(cell)
        pin = roles["data"][0] if cell in planner.new_cells else a.master_of(cell).flop["data"][0]
        planner.connect(cell, pin, planner.resolve(data_fixes[cell], anchor))
        if cell not in planner.new_cells:
            why = f"clock moved ({clock_plan[cell][0]})" if cell in moves else "next state"
            planner.changed.append({"kind": "flop", "name": cell, "pin": pin, "why": why})
    for cell in sorted(set(reset_fixes) | set(added)):
        node = n.net_of(cell, n.master_of(cell).flop["clear"])
        anchor = planner.new_cells[cell]["anchor"] if cell in planner.new_cells else a.location.get(cell)
        pin = roles["clear"] if cell in planner.new_cells else a.master_of(cell).flop["clear"]
        planner.connect(cell, pin, planner.resolve(node, anchor))
        if cell not in planner.new_cells:
            planner.changed.append({"kind": "flop", "name": cell, "pin": pin, "why": "reset"})
    for kind, name, reasons in changes:
        key = ("macro", name, reasons[0]) if kind == "macro" else (kind, name)
        if kind == "flop" or key not in planner.broken:
            continue
        if kind == "gate" and "enable" in reasons:
            pin = a.master_of(name).gate["enable"]
            node = n.net_of(name, n.master_of(name).gate["enable"])
            planner.connect(name, pin, planner.resolve(node, a.location.get(name)))
            planner.changed.append({"kind": "gate", "name": name, "pin": pin, "why": "enable"})
        elif kind == "macro":
            bit = reasons[0]
            planner.connect(name, bit, planner.resolve(n.net_of(name, bit), a.location.get(name)))
            planner.changed.append({"kind": "macro", "name": name, "pin": bit, "why": "input"})
        elif kind == "output":
            plan_output(planner, name)
            planner.changed.append({"kind": "output", "name": name, "pin": None, "why": "data"})

    # Rebuild what still reads a removed register, which rectification may leave on a side path
    stale = [key for key in planner.stale_endpoints() if key[1] not in planner.moves]
    for key in stale:
        if key[0] == "output":
            plan_output(planner, key[1])
            continue
        cell, pin = planner.endpoint_pin(key)
        node = n.net_of(cell, n.master_of(cell).flop["data"][0]) if key[0] == "flop" else planner.endpoint_net(n, key)
        planner.connect(cell, pin, planner.resolve(node, a.location.get(cell)))
        planner.changed.append({"kind": key[0], "name": key[1], "pin": pin, "why": "read a removed register"})
    if stale:
        progress(f"{len(stale)} endpoints rebuilt that still read a removed register")

    # Remove the registers that the new netlist lacks
    for cell in removed:
        planner.removed.append(cell)
        planner.removed_set.add(cell)

    place_new_cells(planner)

    # Connect the clock of moved and new registers, and the scan enable of new ones
    scan_flops = sorted(cell for cell in a.flops if cell not in planner.removed_set
                        and a.master_of(cell).flop["scan_enable"])
    for cell in sorted(clock_plan):
        _, root, gate = clock_plan[cell]
        place = planner.new_cells[cell]["place"] if cell in planner.new_cells else a.location.get(cell)
        candidates = leaves.get((root, (gate,) if gate else ()), [])
        if not candidates:
            fail(f"no clock leaf below {root[1]} for {cell}")
        leaf = min(candidates, key=lambda net: (distance(planner.driver_place(net), place), net))
        pin = roles["clock"] if cell in planner.new_cells else a.master_of(cell).flop["clock"]
        planner.connect(cell, pin, leaf)
        if cell in planner.new_cells:
            neighbour = min(scan_flops, key=lambda other: (distance(a.location.get(other), place), other))
            enable_pin = a.master_of(neighbour).flop["scan_enable"][0]
            planner.connect(cell, roles["scan_enable"][0], a.net_of(neighbour, enable_pin))

    stitch_scan(planner)

    # Drop unread new cells on both sides of the sweep, because each can leave the other's cells unread
    drop_unread(planner)
    sweep(planner)
    drop_unread(planner)
    return planner


def estimate_register_place(a, cell):
    if not hasattr(a, "flop_bases"):
        a.flop_bases = defaultdict(list)
        for other in a.flops:
            a.flop_bases[register_base(other)].append(a.location.get(other))
    base = register_base(cell)
    place = centroid(a.flop_bases.get(base, []))
    parts = base.split(".")
    while place is None and parts:
        parts.pop()
        prefix = ".".join(parts) + "." if parts else ""
        place = centroid([a.location.get(other) for other in a.flops if other.startswith(prefix)])
    return place


def plan_output(planner, bit):
    a, n = planner.a, planner.n
    port_net = a.netlist.canonical(bit)
    anchor = a.pin_location.get(bit)
    source = planner.resolve(n.netlist.canonical(bit), anchor)
    old = a.driver.get(port_net)

    # Hand the old driver and the port net's other loads a net of their own
    if old is not None and old[0] != PORT:
        others = [(cell, pin) for cell, pin in a.loads.get(port_net, []) if cell != PORT]
        if others:
            moved = planner.new_net()
            planner.connect(old[0], old[1], moved)
            for cell, pin in others:
                planner.connect(cell, pin, moved)
        else:
            planner.disconnect.append((old[0], old[1]))
    buffer = planner.masters[planner.options.buffer]
    cell = planner.new_cell(buffer.name, anchor)
    planner.connect(cell, buffer.inputs()[0], source)
    planner.connect(cell, buffer.outputs()[0], port_net)


# Collect the drivers and loads of each net after the plan
def final_connectivity(planner):
    a = planner.a
    drivers = defaultdict(list)
    loads = defaultdict(list)
    disconnected = set(planner.disconnect)
    for cell, bits in a.pins.items():
        if cell in planner.removed_set:
            continue
        master = a.master_of(cell)
        for bit, net in bits.items():
            if (cell, bit) in planner.reconnect or (cell, bit) in disconnected:
                continue
            if master.direction.get(base_pin(master, bit)) == "output":
                drivers[net].append((cell, bit))
            else:
                loads[net].append((cell, bit))
    for (cell, bit), net in planner.reconnect.items():
        if net is None or cell in planner.removed_set:
            continue
        master = a.master_of(cell)
        if master.direction.get(base_pin(master, bit)) == "output":
            drivers[net].append((cell, bit))
        else:
            loads[net].append((cell, bit))
    for cell in planner.new_order:
        master = planner.master_of(cell)
        for pin, net in planner.new_cells[cell]["pins"].items():
            if master.direction.get(pin) == "output":
                drivers[net].append((cell, pin))
            else:
                loads[net].append((cell, pin))
    for bit in a.input_bits:
        drivers[a.netlist.canonical(bit)].append((PORT, bit))
    for bit in a.output_bits:
        loads[a.netlist.canonical(bit)].append((PORT, bit))
    return drivers, loads


# Place each new cell at the mean of what it connects to
def place_new_cells(planner):
    a = planner.a
    drivers, loads = final_connectivity(planner)
    limit = planner.options.placement_fanout

    def point_of(cell, pin):
        if cell == PORT:
            return a.pin_location.get(pin)
        if cell in planner.new_cells:
            return planner.new_cells[cell]["place"]
        return a.location.get(cell)

    for _ in range(planner.options.placement_rounds):
        places = {}
        for cell in planner.new_order:
            points = []
            for pin, net in sorted(planner.new_cells[cell]["pins"].items()):
                others = [item for item in drivers.get(net, []) + loads.get(net, []) if item[0] != cell]
                if 0 < len(others) <= limit:
                    points += [point_of(other, other_pin) for other, other_pin in others]
            places[cell] = centroid(points) or planner.new_cells[cell]["place"]
        for cell, place in places.items():
            planner.new_cells[cell]["place"] = place


# Trace the scan chains, bypass removed registers and insert new ones

def trace_scan(a, options):
    scan_ports = set(options.scan_enable)

    def back(net):
        path = []
        while True:
            source = a.driver.get(net)
            if source is None:
                return None, path
            cell, bit = source
            if cell == PORT:
                return (PORT, bit), path
            master = a.master_of(cell)
            if master.kind == "flop":
                return (cell, bit), path
            if master.buffer_input:
                path.append((cell, master.buffer_input))
                net = a.net_of(cell, master.buffer_input)
                continue
            if master.kind == "comb" and len(master.inputs()) == 2:
                chosen = None
                for pin in master.inputs():
                    origin, _ = back(a.net_of(cell, pin))
                    if origin and not (origin[0] == PORT and origin[1] in scan_ports):
                        chosen = pin
                if chosen is None:
                    return None, path
                path.append((cell, chosen))
                net = a.net_of(cell, chosen)
                continue
            return None, path

    successor = {}
    entry = {}
    heads = {}
    for cell in sorted(a.flops):
        master = a.master_of(cell)
        if not master.flop["scan_in"]:
            continue
        pin = master.flop["scan_in"][0]
        origin, _ = back(a.net_of(cell, pin))
        if origin is None:
            fail(f"the scan input of {cell} traces to no register or port")
        if origin[0] == PORT:
            heads[origin[1]] = cell
        elif origin[0] in successor:
            fail(f"{origin[0]} feeds two scan inputs")
        else:
            successor[origin[0]] = cell
        entry[cell] = (cell, pin)
    for bit in a.output_bits:
        port = BIT_NAME.match(bit).group(1) if BIT_NAME.match(bit) else bit
        if port not in options.scan_out:
            continue
        origin, path = back(a.netlist.canonical(bit))
        if origin is None or origin[0] == PORT:
            continue
        gates = [step for step in path if len(a.master_of(step[0]).inputs()) > 1]
        entry[(PORT, bit)] = gates[0] if gates else (path[0] if path else None)
        if entry[(PORT, bit)] is None:
            fail(f"{bit} sits on the Q net of {origin[0]} with no cell between")
        successor[origin[0]] = (PORT, bit)
    chains = []
    natural = lambda bit: [int(x) if x.isdigit() else x for x in re.split(r"(\d+)", bit)]
    for port in sorted(heads, key=natural):
        cells = []
        cell = heads[port]
        while cell is not None and not isinstance(cell, tuple):
            cells.append(cell)
            cell = successor.get(cell)
        chains.append({"in": port, "out": cell[1] if isinstance(cell, tuple) else None, "cells": cells})
    return chains, entry


def stitch_scan(planner):
    a, n, options = planner.a, planner.n, planner.options
    chains, entry = trace_scan(a, options)
    progress(f"{len(chains)} scan chains in A, of " + ", ".join(str(len(chain["cells"])) for chain in chains) + " registers")
    synchronizer = re.compile(options.synchronizer)

    # Bypass removed registers: the successor takes the scan input of the first removed one
    links = []
    for index, chain in enumerate(chains):
        if chain["out"] is None:
            fail(f"scan chain from {chain['in']} reaches no scan output")
        kept = []
        pending = None
        end = (PORT, chain["out"])
        for cell in chain["cells"] + [end]:
            if cell != end and cell in planner.removed_set:
                if pending is None:
                    pending = planner.pin_net(*entry[cell])
                continue
            if pending is not None:
                planner.connect(*entry[cell], pending)
                planner.scan_edits += 1
            links.append((index, kept[-1] if kept else None, cell, pending is not None))
            pending = None
            if cell != end:
                kept.append(cell)
        chain["kept"] = kept

    if not planner.new_flops:
        return
    domains = defaultdict(list)
    for cell in planner.new_flops:
        domains[n.clock_root_port(n.endpoint_list["flops"][cell]["root"])].append(cell)
    lengths = [len(chain["kept"]) for chain in chains]
    place = lambda cell: planner.new_cells[cell]["place"]

    def chain_port(chain):
        first = chain["kept"][0]
        root, _ = a.clock_of(a.net_of(first, a.master_of(first).flop["clock"]))
        return a.clock_root_port(root)

    roles = planner.masters[options.scan_flop].flop
    for port in sorted(domains, key=str):
        members = [i for i, chain in enumerate(chains) if chain["kept"] and chain_port(chain) == port]
        if not members:
            fail(f"no scan chain on {port} for {domains[port][0]}")
        total = sum(lengths[i] for i in members) + len(domains[port])
        ceiling = max(max(lengths[i] for i in members), -(-total // len(members)))

        # Order the new registers by nearest neighbour and cut runs where they spread apart
        remaining = sorted(domains[port])
        order = [remaining.pop(0)]
        while remaining:
            last = place(order[-1])
            remaining.sort(key=lambda cell: (distance(place(cell), last), cell))
            order.append(remaining.pop(0))
        runs = [[order[0]]]
        for cell in order[1:]:
            if distance(place(cell), place(runs[-1][-1])) > options.scan_run_gap or len(runs[-1]) >= options.scan_run_length:
                runs.append([cell])
            else:
                runs[-1].append(cell)

        # Insert each run at the cheapest link of a chain that stays within the balance
        for run in runs:
            shortest = min(lengths[i] for i in members)
            fits = any(lengths[i] + len(run) <= ceiling for i in members)
            best = None
            for index, previous, following, bypassed in links:
                if index not in members:
                    continue
                if lengths[index] + len(run) > ceiling and (fits or lengths[index] != shortest):
                    continue
                if previous is not None and synchronizer.search(previous):
                    continue
                start = a.location.get(previous) if previous else a.pin_location.get(chains[index]["in"])
                end = a.pin_location.get(following[1]) if isinstance(following, tuple) else a.location.get(following)
                cost = distance(start, place(run[0])) + distance(place(run[-1]), end) - distance(start, end)
                if bypassed:
                    cost -= options.scan_slot_bonus
                key = (cost, index, str(previous), str(following))
                if best is None or key < best[0]:
                    best = (key, index, previous, following)
            if best is None:
                fail(f"no scan link found for {run[0]}")
            _, index, previous, following = best
            pin = entry[following]
            incoming = planner.pin_net(*pin)
            for cell in run:
                planner.connect(cell, roles["scan_in"][0], incoming)
                incoming = planner.new_cells[cell]["pins"][roles["q"]]
                planner.scan_edits += 1
            planner.connect(*pin, incoming)
            planner.scan_edits += 1
            lengths[index] += len(run)
            links = [link for link in links if not (link[0] == index and link[2] == following)]
            links.append((index, run[-1], following, False))
            planner.notes.append(f"chain {index} ({chains[index]['in']}): {', '.join(run)} after {previous}")
    planner.chain_lengths = lengths


# Remove what drives nothing any more

# Drop new cells that nothing reads, which a later rectification can leave behind
def drop_unread(planner):
    _, loads = final_connectivity(planner)
    dropped = set()
    for cell in reversed(planner.new_order):
        master = planner.master_of(cell)
        if master.kind != "comb":
            continue
        pins = planner.new_cells[cell]["pins"]
        outputs = [net for pin, net in pins.items() if master.direction.get(pin) == "output"]
        if any(load[0] not in dropped for net in outputs for load in loads.get(net, [])):
            continue
        dropped.add(cell)
    unread = set()
    for cell in sorted(dropped):
        master = planner.master_of(cell)
        for pin, net in planner.new_cells[cell]["pins"].items():
            if master.direction.get(pin) == "output":
                planner.new_driver.pop(net, None)
                unread.add(net)
            elif (cell, pin) in planner.extra_loads.get(net, []):
                planner.extra_loads[net].remove((cell, pin))
        del planner.new_cells[cell]
    planner.new_order = [cell for cell in planner.new_order if cell not in dropped]
    planner.new_nets = [net for net in planner.new_nets if net not in unread]


def sweep(planner):
    a = planner.a
    drivers, loads = final_connectivity(planner)
    keep_gates = set(planner.n.gates)
    removed = planner.removed_set
    order = list(planner.removed)

    def live(net):
        for cell, pin in loads.get(net, []):
            if cell == PORT:
                return True
            if cell in removed:
                continue
            if cell not in planner.new_cells and a.master_of(cell).kind == "phys":
                continue
            return True
        return False

    def originally_live(cell):
        master = a.master_of(cell)
        for pin in master.outputs():
            for load, _ in a.loads.get(a.net_of(cell, pin), []):
                if load == PORT or a.master_of(load).kind != "phys":
                    return True
        return False

    def removable(cell):
        if cell in removed or cell == PORT or cell in planner.new_cells:
            return False
        master = a.master_of(cell)
        if master.kind == "gate":
            return cell not in keep_gates
        return master.kind == "comb"

    candidates = set()
    for (cell, pin), net in planner.reconnect.items():
        old = a.net_of(cell, pin)
        if old is not None and a.driver.get(old):
            candidates.add(a.driver[old][0])
    for cell, pin in planner.disconnect:
        candidates.add(cell)
        old = a.net_of(cell, pin)
        if old is not None and a.driver.get(old):
            candidates.add(a.driver[old][0])
    for cell in planner.removed:
        for pin, net in a.pins[cell].items():
            if a.driver.get(net):
                candidates.add(a.driver[net][0])
    work = sorted(candidates - {PORT})
    while work:
        cell = work.pop()
        if not removable(cell) or not originally_live(cell):
            continue
        master = a.master_of(cell)
        if any(live(planner.pin_net(cell, pin)) for pin in master.outputs() if planner.pin_net(cell, pin)):
            continue
        removed.add(cell)
        order.append(cell)
        for pin in master.inputs():
            net = planner.pin_net(cell, pin)
            source = a.driver.get(net) if net is not None else None
            if source and source[0] != PORT and source[0] not in removed:
                work.append(source[0])
        work.sort()
    planner.removed = order

    # Let go of antenna diodes on nets that lose their driver
    for cell in order:
        for pin in a.master_of(cell).outputs():
            net = planner.pin_net(cell, pin)
            if net is None or any(item[0] not in removed for item in drivers.get(net, [])):
                continue
            for load, load_pin in loads.get(net, []):
                if load != PORT and load not in removed and load not in planner.new_cells \
                        and a.master_of(load).kind == "phys" and (load, load_pin) not in planner.disconnect:
                    planner.disconnect.append((load, load_pin))


# Apply the plan to the A netlist

def apply_plan(planner):
    a = planner.a.netlist
    result = Netlist(a.label + "2")
    result.top = a.top
    result.port_order = list(a.port_order)
    result.port_direction = dict(a.port_direction)
    result.port_range = dict(a.port_range)
    result.wire_range = dict(a.wire_range)
    result.wires = list(a.wires) + list(planner.new_nets)
    result.assigns = list(a.assigns)
    result.alias = dict(a.alias)
    result.vectors = set(a.vectors)
    overrides = defaultdict(dict)
    for (cell, pin), net in planner.reconnect.items():
        overrides[cell][pin] = net
    for cell, pin in planner.disconnect:
        overrides[cell][pin] = None
    removed = planner.removed_set
    for name in a.order:
        if name in removed:
            continue
        cell = a.cells[name]
        if name in overrides:
            master = planner.masters[cell.master]
            conn = {pin: list(nets) for pin, nets in cell.conn.items()}
            for bit, net in overrides[name].items():
                base = base_pin(master, bit)
                bits = master.pin_bits(base)
                nets = conn.setdefault(base, [None] * len(bits))
                if len(nets) < len(bits):
                    nets[:0] = [None] * (len(bits) - len(nets))
                nets[bits.index(bit)] = net
                if all(item is None for item in nets):
                    conn[base] = []
            cell = Cell(name, cell.master, conn)
        result.cells[name] = cell
        result.order.append(name)
    for name in planner.new_order:
        info = planner.new_cells[name]
        result.cells[name] = Cell(name, info["master"], {pin: [net] for pin, net in sorted(info["pins"].items())})
        result.order.append(name)
    return result


def verilog_name(name, vectors):
    match = BIT_NAME.match(name)
    if match and match.group(1) in vectors:
        return f"{verilog_name(match.group(1), ())}[{match.group(2)}]"
    if name in CONSTANTS:
        return name
    if PLAIN_NAME.match(name):
        return name
    return "\\" + name + " "


def write_verilog(netlist, path):
    vectors = netlist.vectors
    lines = [f"module {netlist.top} (" + ",\n    ".join(verilog_name(p, ()) for p in netlist.port_order) + ");"]
    for port in netlist.port_order:
        direction = netlist.port_direction[port]
        span = netlist.port_range.get(port)
        text = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f" {direction}{text} {verilog_name(port, ())};")
    lines.append("")
    for wire in netlist.wires:
        span = netlist.wire_range.get(wire)
        text = f" [{span[0]}:{span[1]}]" if span else ""
        lines.append(f" wire{text} {verilog_name(wire, ())};")
    lines.append("")
    for name in netlist.order:
        cell = netlist.cells[name]
        parts = []
        for pin, nets in cell.conn.items():
            if not nets:
                parts.append(f".{pin}()")
            elif len(nets) == 1:
                parts.append(f".{pin}({verilog_name(nets[0], vectors) if nets[0] else ''})")
            else:
                bits = ", ".join(verilog_name(net, vectors) if net else "1'bz" for net in nets)
                parts.append(f".{pin}({{{bits}}})")
        lines.append(f" {cell.master} {verilog_name(name, ())} (" + ",\n    ".join(parts) + ");")
    for left, right in netlist.assigns:
        for target, source in zip(left, right):
            lines.append(f" assign {verilog_name(target, vectors)} = {verilog_name(source, vectors)};")
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")


# Reports

def tcl_word(name):
    if re.search(r"[{}\\\s]", name):
        fail(f"the name {name!r} cannot be written in braces")
    return "{" + name + "}"


def write_plan(planner, path):
    lines = []
    for net in planner.new_nets:
        lines.append(f"eco_add_net {tcl_word(net)}")
    for cell in planner.new_order:
        info = planner.new_cells[cell]
        x, y = info["place"] or (0.0, 0.0)
        lines.append(f"eco_add_cell {tcl_word(cell)} {info['master']} {x:.3f} {y:.3f}")
    for cell in planner.new_order:
        for pin, net in sorted(planner.new_cells[cell]["pins"].items()):
            lines.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(net)}")
    for (cell, pin), net in planner.reconnect.items():
        lines.append(f"eco_connect {tcl_word(cell)} {pin} {tcl_word(net)}")
    for cell, pin in planner.disconnect:
        if (cell, pin) not in planner.reconnect:
            lines.append(f"eco_disconnect {tcl_word(cell)} {pin}")
    for cell in planner.removed:
        lines.append(f"eco_remove_cell {tcl_word(cell)}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + ("\n" if lines else ""))
    return len(lines)


def main():
    parser = argparse.ArgumentParser(description="Plan the netlist changes of a functional ECO on a placed netlist.")
    parser.add_argument("--placed", required=True, help="netlist of the routed layout (A)")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout, for locations")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file; give every cell and macro library")
    parser.add_argument("--out", required=True, help="folder for plan.tcl, plan.json and frozen_except.txt")
    parser.add_argument("--netlist", help="write the placed netlist with the plan applied here")
    parser.add_argument("--seed", default="masbaton", help="seed of the leaf vectors")
    parser.add_argument("--verify-seed", default="masbaton-verify",
                        help="seed of the long vectors that check reuse where an exact check is too large")
    parser.add_argument("--check-seed", default="masbaton-check", help="seed of the check of the whole plan")
    parser.add_argument("--bits", type=int, default=4096, help="uniform bits of each vector")
    parser.add_argument("--biased-bits", type=int, default=1024, help="bits of each of the four biased parts")
    parser.add_argument("--scan-enable", action="append", default=None)
    parser.add_argument("--scan-out", action="append", default=None)
    parser.add_argument("--inferred-gate", default=r"clockgate\$")
    parser.add_argument("--synchronizer", default=r"[./]stage1(\[|\$|$)")
    parser.add_argument("--scan-flop", default="sg13g2_sdfrbpq_1")
    parser.add_argument("--mux", default="sg13g2_mux2_1")
    parser.add_argument("--and2", default="sg13g2_and2_1")
    parser.add_argument("--or2", default="sg13g2_or2_1")
    parser.add_argument("--nor2b", default="sg13g2_nor2b_1")
    parser.add_argument("--nand2b", default="sg13g2_nand2b_1")
    parser.add_argument("--xor2", default="sg13g2_xor2_1")
    parser.add_argument("--buffer", default="sg13g2_buf_2")
    parser.add_argument("--inverter", default="sg13g2_inv_1")
    parser.add_argument("--delay-prefix", default="sg13g2_dlygate")
    parser.add_argument("--prefix", default="eco_a2_")
    parser.add_argument("--no-rectify", dest="rectify", action="store_false",
                        help="rebuild every changed cone from its endpoint")
    parser.add_argument("--rectify-cone", type=int, default=600, help="nets of each cone searched")
    parser.add_argument("--rectify-points", type=int, default=60)
    parser.add_argument("--rectify-partners", type=int, default=2,
                        help="copies or complements of a point tried with it")
    parser.add_argument("--rectify-pairs", type=int, default=10, help="points of a group paired with each other")
    parser.add_argument("--rectify-pair-functions", type=int, default=40,
                        help="functions of the first point of a pair tried")
    parser.add_argument("--rectify-pair-above", type=int, default=4,
                        help="cells the rest of a group's rebuild must take at least for pairs to be tried")
    parser.add_argument("--rectify-alone", type=int, default=16,
                        help="endpoints of a group that failed as a whole tried one by one at most")
    parser.add_argument("--rectify-alone-points", type=int, default=20, help="points of an endpoint tried alone")
    parser.add_argument("--rectify-limit", type=int, default=6000, help="points tried in the whole search")
    parser.add_argument("--rectify-above", type=int, default=2, help="cells a group's rebuild must take at least")
    parser.add_argument("--rectify-evaluations", type=int, default=4000)
    parser.add_argument("--reuse-tries", type=int, default=3, help="nets of one signature checked for reuse")
    parser.add_argument("--bdd-nodes", type=int, default=200000, help="decision diagram nodes of one exact check")
    parser.add_argument("--suspect-limit", type=int, default=120,
                        help="suspect endpoints compared exactly, those that new logic reaches first")
    parser.add_argument("--exact-support", type=int, default=14,
                        help="leaves up to which a check covers every pattern")
    parser.add_argument("--rectify-endpoints", type=int, default=400,
                        help="endpoints a rectification may reach")
    parser.add_argument("--placement-rounds", type=int, default=30)
    parser.add_argument("--placement-fanout", type=int, default=40)
    parser.add_argument("--scan-run-gap", type=float, default=150.0, help="microns")
    parser.add_argument("--scan-run-length", type=int, default=24, help="new registers in one run at most")
    parser.add_argument("--scan-slot-bonus", type=float, default=100.0, help="microns")
    options = parser.parse_args()
    options.scan_enable = options.scan_enable or ["scan_en"]
    options.scan_out = options.scan_out or ["scan_out"]
    options.mux_pins = ("S", "A0", "A1")
    options.and2_pins = ("A", "B")
    started = time.time()
    sys.setrecursionlimit(100000)

    # Read the library, the netlists and the placement
    masters = {}
    for path in options.lib:
        read_liberty(path, masters)
    for name in (options.scan_flop, options.mux, options.and2, options.or2, options.nor2b, options.nand2b,
                 options.xor2, options.buffer, options.inverter):
        if name not in masters:
            fail(f"no library cell {name}")
    progress(f"{len(masters)} library cells read")
    placed = read_verilog(options.placed, "A")
    progress(f"A: {len(placed.cells)} cells read from {options.placed}")
    reference = read_verilog(options.new, "new")
    progress(f"new: {len(reference.cells)} cells read from {options.new}")
    location, pin_location = read_def(options.def_file)
    progress(f"{len(location)} cell and {len(pin_location)} pin locations read from {options.def_file}")

    a = Design(placed, masters, options, location, pin_location)
    n = Design(reference, masters, options)

    # Simulate both netlists with the same leaf vectors
    leaf_vector, mask = make_leaf_vector(options.seed, options.bits, options.biased_bits)
    a.signatures(leaf_vector, mask)
    n.signatures(leaf_vector, mask)
    if a.open_inputs or n.open_inputs:
        progress(f"open cell inputs taken as free leaves: {a.open_inputs} in A, {n.open_inputs} in new")
    progress(f"signatures of {len(a.signature)} A nets and {len(n.signature)} new nets, {mask.bit_length()} vectors")
    n.endpoint_list = n.endpoints(mask)

    verify_vector = make_leaf_vector(options.verify_seed, options.bits * 8, options.biased_bits * 8)
    planner = plan_eco(a, n, masters, options, mask, verify_vector)

    # Check the planned netlist against the new one with other vectors
    result = apply_plan(planner)
    check = Design(result, masters, options, location, pin_location)
    check_vector, check_mask = make_leaf_vector(options.check_seed, options.bits, options.biased_bits)
    check.signatures(check_vector, check_mask)
    n_check = Design(reference, masters, options)
    n_check.signatures(check_vector, check_mask)
    left = compare(check.endpoints(check_mask), n_check.endpoints(check_mask))
    missing = sorted(set(n.flops) ^ set(check.flops))
    floating = []
    for net, loads in check.loads.items():
        if net in check.driver or net in CONSTANTS or (net not in a.driver and net not in planner.new_driver):
            continue
        for cell, pin in loads:
            if cell != PORT and masters[check.netlist.cells[cell].master].kind != "phys":
                floating.append(f"{cell}/{pin}")
    if left or missing or floating:
        for item in left[:20]:
            progress(f"check: still differs: {item}")
        for item in missing[:20]:
            progress(f"check: register in one netlist only: {item}")
        for item in floating[:20]:
            progress(f"check: input left without a driver: {item}")
        fail("the planned netlist does not match the new netlist")
    progress("check: the planned netlist matches the new netlist at every endpoint with fresh vectors")

    # Write the plan and its summary
    os.makedirs(options.out, exist_ok=True)
    commands = write_plan(planner, os.path.join(options.out, "plan.tcl"))
    if options.netlist:
        write_verilog(result, options.netlist)
        progress(f"wrote {options.netlist}")
    added_by_master = defaultdict(int)
    for cell in planner.new_order:
        added_by_master[planner.new_cells[cell]["master"]] += 1
    kinds = defaultdict(int)
    for item in planner.changed:
        kinds[item["kind"]] += 1
    removed_by_master = defaultdict(int)
    for cell in planner.removed:
        removed_by_master[a.netlist.cells[cell].master] += 1
    rectified_by_kind = defaultdict(int)
    for item in planner.rectified:
        rectified_by_kind[item["kind"]] += 1
    summary = {
        "inputs": {"placed": options.placed, "def": options.def_file, "new": options.new},
        "counts": {
            "commands": commands,
            "cells_added": len(planner.new_order),
            "cells_added_by_master": dict(sorted(added_by_master.items())),
            "cells_removed": len(planner.removed),
            "cells_removed_by_master": dict(sorted(removed_by_master.items())),
            "nets_added": len(planner.new_nets),
            "pins_reconnected": len(planner.reconnect),
            "pins_disconnected": len([item for item in planner.disconnect if item not in planner.reconnect]),
            "endpoints_changed": dict(sorted(kinds.items())),
            "nets_reused": planner.reused,
            "reuses_refused": planner.refused_reuse,
            "rectifications": len(planner.rectified),
            "rectifications_by_kind": dict(sorted(rectified_by_kind.items())),
            "rectifications_refused": planner.rejected,
            "rectification_points": planner.points_tried,
            "suspects_compared": planner.suspect_count[1],
            "suspects": planner.suspect_count[0],
            "checks_exact": planner.exact_checks,
            "checks_random": planner.random_checks,
            "registers_added": len(planner.new_flops),
            "registers_removed": len([c for c in planner.removed if a.master_of(c).kind == "flop"]),
            "registers_moved": len(planner.moved_flops),
            "scan_edits": planner.scan_edits,
        },
        "removed": planner.removed,
        "new_registers": planner.new_flops,
        "moved_registers": planner.moved_flops,
        "changed_endpoints": planner.changed,
        "rectified": planner.rectified,
        "scan": planner.notes,
    }
    with open(os.path.join(options.out, "plan.json"), "w") as stream:
        json.dump(summary, stream, indent=2, sort_keys=False)
        stream.write("\n")
    frozen = sorted(set(planner.removed) | set(planner.new_flops) | set(planner.moved_flops))
    with open(os.path.join(options.out, "frozen_except.txt"), "w") as stream:
        stream.write("".join(name + "\n" for name in frozen))
    progress(f"{commands} commands: {len(planner.new_order)} cells added, {len(planner.removed)} removed, "
             f"{len(planner.reconnect)} pins reconnected, {len(planner.new_flops)} registers added, "
             f"{len(planner.moved_flops)} moved, {planner.scan_edits} scan edits")
    progress(f"wrote {options.out}/plan.tcl, plan.json and frozen_except.txt in {time.time() - started:.1f} s")


if __name__ == "__main__":
    main()
