#!/usr/bin/env python3
# Power breakdown of a signed-off layout

import argparse
import json
import os
import re
import statistics
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, is_buffer, is_clock_gate, is_inverter  # noqa: E402

UNITS = [
    ("tile 0", ("g_seq[0].u_tile.",)),
    ("tile 1", ("g_seq[1].u_tile.",)),
    ("tile 2", ("g_seq[2].u_tile.",)),
    ("u_dma", ("u_dma.",)),
    ("u_ctx", ("u_ctx.",)),
    ("u_tag", ("u_tag.",)),
    ("u_xbar", ("u_xbar.",)),
    ("u_rx0", ("u_rx0.",)),
    ("u_rx1", ("u_rx1.",)),
    ("u_tx0", ("u_tx0.",)),
    ("u_tx1", ("u_tx1.",)),
    ("u_host", ("u_host.",)),
    ("u_ahb and u_ctrl", ("u_ahb.", "u_ctrl.")),
]
TOP_LEVEL = "top level and other"
UNIT_COLUMNS = ("sequential", "combinational", "SRAM", "clock tree")
CLOCK_TREE = "clock tree"

SRAM_GROUPS = [
    ("instruction memories", re.compile(r"^g_seq\[\d+\]\.u_tile\.u_imem\.u_macro$")),
    ("scratch memories", re.compile(r"^g_seq\[\d+\]\.u_tile\.u_scratch\.u_macro$")),
    ("store banks", re.compile(r"^u_ctx\.u_bank\d+\.u_macro$")),
    ("tag table", re.compile(r"^u_tag\.u_table\.u_macro$")),
    ("frame buffers", re.compile(r"^u_[rt]x\d+\.u_buffer\.u_macro$")),
]
KINDS = ["clock tree", "sequential", "combinational"] + [name for name, _ in SRAM_GROUPS]

# Registers of a tile that decide a read under the release 2.0 fetch rule
SECOND_INSTRUCTION = "u_core.fetch_pc[0]"
BRANCH_REGISTERS = ("u_core.execute_branch", "u_core.execute_jump", "u_core.execute_jump_register")
INSTRUCTION_MEMORY = "u_imem.u_macro"
MEMORY_ENABLE = "A_MEN"

SYNTHESIS_SUFFIX = re.compile(r"(\$_[A-Z0-9]+_[A-Z0-9]*_?|_reg)$")
DELAY_CELL = re.compile(r"sg13g2_dly")

results = []


class Failure(Exception):
    pass


def verdict(ok, item, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {item}: {detail}", flush=True)
    if not ok:
        raise Failure(item)


def progress(text):
    print(f"power-breakdown: {text}", flush=True)


def milliwatts(watts):
    return f"{watts * 1e3:.2f}"


def percent(share):
    return f"{share * 100:.1f}%"


# Read Liberty

LIBERTY_TOKEN = re.compile(r'"[^"]*"|[^\s(){};,:"\[\]\\]+(?:\[[^\]\n]*\])?|[(){};,:]|\n|(\S)')


class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]


def unquote(text):
    return text[1:-1] if text.startswith('"') and text.endswith('"') else text


def tokenize_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", lambda found: "\n" * found.group(0).count("\n"), text, flags=re.S)
    tokens = []
    line = 1
    for found in LIBERTY_TOKEN.finditer(text):
        token = found.group(0)
        if found.group(1) is not None:
            if token == "\\":
                continue
            raise ValueError(f"{path}:{line}: cannot read {token!r}")
        tokens.append((token, line))
        line += token.count("\n")
    return tokens


# Read one group body: attributes end at a semicolon or a line end, groups at their closing brace
def parse_body(path, tokens, position, group):
    def fail(message):
        token, line = tokens[min(position, len(tokens) - 1)]
        raise ValueError(f"{path}:{line}: {message} at {token!r}")

    while position < len(tokens):
        token, _ = tokens[position]
        if token in ("\n", ";"):
            position += 1
            continue
        if token == "}":
            return position + 1
        if token in "(){}:,":
            fail("cannot read")
        name = token
        position += 1
        token = tokens[position][0]
        if token == ":":
            position += 1
            value = []
            while tokens[position][0] not in (";", "\n", "}"):
                value.append(tokens[position][0])
                position += 1
            group.attributes[name] = unquote(" ".join(value))
        elif token == "(":
            position += 1
            arguments = []
            while tokens[position][0] != ")":
                if tokens[position][0] not in ("\n", ","):
                    arguments.append(unquote(tokens[position][0]))
                position += 1
            position += 1
            while position < len(tokens) and tokens[position][0] == "\n":
                position += 1
            if position < len(tokens) and tokens[position][0] == "{":
                child = Group(name, arguments)
                position = parse_body(path, tokens, position + 1, child)
                group.groups.append(child)
            else:
                group.attributes[name] = arguments
        elif token not in "(){};,\n":
            group.attributes[name] = unquote(token)
            position += 1
        else:
            fail(f"cannot read attribute {name}")
    if group.kind != "file":
        raise ValueError(f"{path}: group {group.kind} is not closed")
    return position


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.arguments[0] if group.arguments else "scalar", {})
        self.variables = [template.get(f"variable_{index}") for index in (1, 2)]
        self.indices = []
        for index in (1, 2):
            axis = group.attributes.get(f"index_{index}", template.get(f"index_{index}"))
            if axis is not None:
                self.indices.append([float(value) for value in " ".join(axis).replace(",", " ").split()])
        rows = [[float(value) for value in row.replace(",", " ").split()] for row in group.attributes["values"]]
        self.values = rows if len(self.indices) == 2 else [sum(rows, [])]

    # Interpolate linearly, and beyond the axes extrapolate from the last two points
    def lookup(self, slew, load):
        def axis_weights(axis, value):
            if len(axis) == 1:
                return [(0, 1.0)]
            upper = next((index for index, point in enumerate(axis) if point >= value), len(axis) - 1)
            upper = max(upper, 1)
            lower = upper - 1
            fraction = (value - axis[lower]) / (axis[upper] - axis[lower])
            return [(lower, 1.0 - fraction), (upper, fraction)]

        arguments = {"input_transition_time": slew, "input_net_transition": slew,
                     "total_output_net_capacitance": load, "related_pin_transition": slew}
        if not self.indices:
            return self.values[0][0]
        first = axis_weights(self.indices[0], arguments.get(self.variables[0], slew))
        if len(self.indices) == 1:
            return sum(weight * self.values[0][index] for index, weight in first)
        second = axis_weights(self.indices[1], arguments.get(self.variables[1], load))
        return sum(weight_1 * weight_2 * self.values[index_1][index_2]
                   for index_1, weight_1 in first for index_2, weight_2 in second)


class PowerArc:
    def __init__(self, group, templates):
        self.when = parse_expression(group.attributes["when"]) if "when" in group.attributes else None
        self.tables = [Table(table[0], templates) if table else None
                       for table in (group.find("rise_power"), group.find("fall_power"))]

    # Average energy of a rise and a fall, as the sign-off's timer takes it
    def energy(self, slew, load=0.0):
        energies = [table.lookup(slew, load) for table in self.tables if table is not None]
        return sum(energies) / len(energies) if energies else 0.0


class Pin:
    def __init__(self, group, templates):
        self.direction = group.attributes.get("direction")
        self.clock = group.attributes.get("clock") == "true"
        self.capacitance = float(group.attributes.get("capacitance", 0.0))
        self.function = group.attributes.get("function")
        self.power = [PowerArc(arc, templates) for arc in group.find("internal_power")]


class Cell:
    def __init__(self, group, templates, leakage_unit):
        self.name = group.arguments[0]
        self.pins = {}
        self.buses = {}
        for pin in group.find("pin"):
            self.pins[pin.arguments[0]] = Pin(pin, templates)
        for bus in group.find("bus"):
            merged = Pin(bus, templates)
            for member in bus.find("pin"):
                merged.power += Pin(member, templates).power
            self.buses[bus.arguments[0]] = merged
        self.sequential = bool(group.find("ff") or group.find("latch") or group.find("statetable"))
        self.memory = bool(group.find("memory"))
        self.leakage = float(group.attributes.get("cell_leakage_power", 0.0)) * leakage_unit

    def pin(self, name):
        if name in self.pins:
            return self.pins[name]
        return self.buses.get(re.sub(r"\[\d+\]$", "", name))


class Directions(dict):
    # Answer a bit of a bus by the bus's direction
    def get(self, pin, default=None):
        if pin in self:
            return self[pin]
        return dict.get(self, re.sub(r"\[\d+\]$", "", pin), default)


UNIT_SCALE = {"f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "": 1.0}


def read_liberty(paths):
    cells = {}
    for path in paths:
        progress(f"reading {path}")
        tokens = tokenize_liberty(path)
        top = Group("file", [])
        parse_body(path, tokens, 0, top)
        if len(top.find("library")) != 1:
            raise ValueError(f"{path} holds no library group")
        library = top.find("library")[0]
        found = re.match(r"1?\s*([fpnum]?)W$", library.attributes.get("leakage_power_unit", "1nW"))
        if not found:
            raise ValueError(f"{path}: cannot read leakage_power_unit")
        leakage_unit = UNIT_SCALE[found.group(1)]
        capacitance_unit = library.attributes.get("capacitive_load_unit", ["1", "pf"])
        voltage_unit = library.attributes.get("voltage_unit", "1V")
        if capacitance_unit != ["1", "pf"] and capacitance_unit != ["1", "pF"] or voltage_unit != "1V":
            raise ValueError(f"{path}: energies are read as pJ, which needs pF and V units")
        templates = {}
        for kind in ("power_lut_template", "lu_table_template"):
            for template in library.find(kind):
                templates[template.arguments[0]] = template.attributes
        for group in library.find("cell"):
            cell = Cell(group, templates, leakage_unit)
            cells[cell.name] = cell
    return cells


# Parse and weigh Liberty's Boolean expressions

EXPRESSION_TOKEN = re.compile(r"\s*([A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()])")


def parse_expression(text):
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        found = EXPRESSION_TOKEN.match(text, position)
        if not found:
            raise ValueError(f"cannot read the expression {text!r}")
        tokens.append(found.group(1))
        position = found.end()
        while position < len(text) and text[position].isspace():
            position += 1
    state = {"position": 0}

    def peek():
        return tokens[state["position"]] if state["position"] < len(tokens) else None

    def take():
        state["position"] += 1
        return tokens[state["position"] - 1]

    def primary():
        token = take()
        if token == "(":
            node = either()
            if take() != ")":
                raise ValueError(f"unbalanced expression {text!r}")
        elif token == "!":
            node = ("not", primary())
        elif token in ("0", "1"):
            node = ("constant", token == "1")
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"cannot read the expression {text!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def both():
        node = primary()
        while peek() is not None and (peek() in "&*" or peek() in "!(" or re.match(r"[A-Za-z_01]", peek())):
            if peek() in "&*":
                take()
            node = ("and", node, primary())
        return node

    def differ():
        node = both()
        while peek() == "^":
            take()
            node = ("xor", node, both())
        return node

    def either():
        node = differ()
        while peek() is not None and peek() in "|+":
            take()
            node = ("or", node, differ())
        return node

    node = either()
    if state["position"] != len(tokens):
        raise ValueError(f"cannot read the expression {text!r}")
    return node


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "constant":
        return node[1]
    if kind == "not":
        return not evaluate(node[1], values)
    left, right = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": left and right, "or": left or right, "xor": left != right}[kind]


def pins_of(node):
    if node[0] == "pin":
        return {node[1]}
    return set().union(*(pins_of(child) for child in node[1:] if isinstance(child, tuple)))


# Probability that an expression holds, with its pins taken as independent
def probability(node, chances):
    names = sorted(pins_of(node))
    total = 0.0
    for state in range(1 << len(names)):
        weight = 1.0
        values = {}
        for bit, name in enumerate(names):
            value = bool(state >> bit & 1)
            values[name] = value
            weight *= chances[name] if value else 1.0 - chances[name]
        if weight and evaluate(node, values):
            total += weight
    return total


# Read the sign-off's files and the layout

def read_instances(path):
    instances = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise ValueError(f"{path}:1: unexpected header {header}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6 or not line.endswith("\n"):
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise ValueError(f"{path}:{number}: cannot read {line.strip()[:80]!r}") from None
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise ValueError(f"{path}:{number}: {fields[0]} total is not the sum of its parts")
            if fields[0] in instances:
                raise ValueError(f"{path}:{number}: {fields[0]} appears twice")
            instances[fields[0]] = (fields[1], internal, switching, leakage, total)
    return instances


ACTIVITY_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
ACTIVITY_APPLIER = re.compile(r"(foreach |set name |if \{\[info exists |\}$)")


def read_activity(path):
    activity = {}
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.strip()
            found = ACTIVITY_LINE.match(line)
            if found:
                try:
                    activity[found.group(1).replace("\\", "")] = (float(found.group(2)), float(found.group(3)))
                except ValueError:
                    raise ValueError(f"{path}:{number}: cannot read {line[:80]!r}") from None
            elif line and not ACTIVITY_APPLIER.match(line):
                raise ValueError(f"{path}:{number}: cannot read {line[:80]!r}")
    return activity


def read_clock_groups(path):
    groups = defaultdict(set)
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            words = line.split()
            if len(words) == 3 and words[0] == "GROUP":
                groups[words[1]].add(words[2])
            elif not (words and words[0] == "CLOCK" and len(words) == 4 or words == ["SCRIPT", "FINISHED"]):
                raise ValueError(f"{path}:{number}: cannot read {line.strip()[:80]!r}")
    return groups


DEF_COMPONENT = re.compile(r"- (\S+) (\S+)(?: \+ SOURCE \w+)? \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) \w+ ;$")
DEF_POINT = re.compile(r"\( (\S+) (\S+)(?: \S+)? \)")


# Read placement, port places and the routed length of the given nets
def read_def(path, wanted_nets):
    components = {}
    pins = {}
    lengths = {}
    section = None
    statement = []
    scale = None
    with open(path) as stream:
        for number, line in enumerate(stream, start=1):
            line = line.strip()
            if not line:
                continue
            words = line.split()
            if section is None:
                if words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                elif words[0] == "UNITS":
                    scale = float(words[3])
                continue
            if words[0] == "END" and words[1] == section:
                section = None
                continue
            if section == "COMPONENTS":
                found = DEF_COMPONENT.match(line)
                if not found:
                    raise ValueError(f"{path}:{number}: cannot read {line[:80]!r}")
                components[found.group(1).replace("\\", "")] = (found.group(2), int(found.group(3)),
                                                                 int(found.group(4)))
                continue
            if words[0] == "-":
                statement = [line]
            elif statement and words[0] in ("+", "NEW") or statement and line.startswith("("):
                statement.append(line)
            else:
                raise ValueError(f"{path}:{number}: cannot read {line[:80]!r}")
            if not line.endswith(";"):
                continue
            text = " ".join(statement)
            name = text.split()[1].replace("\\", "")
            if section == "PINS":
                found = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                if found:
                    pins[name] = (int(found.group(1)), int(found.group(2)))
            elif name in wanted_nets:
                lengths[name] = routed_length(text, path, number)
            statement = []
    if scale is None:
        raise ValueError(f"{path} has no UNITS line")
    components = {name: (cell, x / scale, y / scale) for name, (cell, x, y) in components.items()}
    pins = {name: (x / scale, y / scale) for name, (x, y) in pins.items()}
    return components, pins, {name: length / scale for name, length in lengths.items()}


def routed_length(text, path, number):
    total = 0
    for part in re.split(r"\+ ROUTED|\bNEW\b", text)[1:]:
        part = re.sub(r"RECT \( [^)]*\)", "", part)
        points = DEF_POINT.findall(part)
        last = None
        for x, y in points:
            if last is None:
                last = (int(x), int(y))
                continue
            point = (last[0] if x == "*" else int(x), last[1] if y == "*" else int(y))
            total += abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = point
        if re.search(r"\(\s*[^*\d\s-]", part):
            raise ValueError(f"{path}:{number}: cannot read the routing of {text.split()[1]}")
    return total


# Sort the design

def home_unit(name):
    if "." not in name:
        return None
    for unit, prefixes in UNITS:
        if name.startswith(prefixes):
            return unit
    return TOP_LEVEL


# Follow every clock from its port through buffers, inverters, delay cells and gates
def trace_clocks(netlist, cells, clocks):
    tree = {}
    sinks = defaultdict(list)
    others = []
    carried = {}
    for clock in clocks:
        start = netlist.resolve(clock)
        carried[start] = clock
        stack = [start]
        while stack:
            net = stack.pop()
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cell(instance)
                if (is_clock_gate(cell) and pin == "CLK") or is_buffer(cell) or is_inverter(cell):
                    if instance in tree:
                        if tree[instance] != clock:
                            raise ValueError(f"{instance} carries both {tree[instance]} and {clock}")
                        continue
                    tree[instance] = clock
                    for output in netlist.outputs(instance).values():
                        carried[output] = clock
                        stack.append(output)
                elif cells[cell].pin(pin) is not None and cells[cell].pin(pin).clock:
                    sinks[clock].append((instance, pin))
                else:
                    others.append((instance, pin, clock))
    return tree, sinks, others, carried


# Cells of the clock tree from the port down to a net, and the port
def clock_path(netlist, net, cache):
    trail = []
    while net not in cache:
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1:
            raise ValueError(f"clock net {net} has {len(drivers)} drivers")
        instance, pin = drivers[0]
        if instance == "port":
            cache[net] = ((), pin)
            break
        trail.append((net, instance))
        cell = netlist.cell(instance)
        net = netlist.pin_net(instance, "CLK") if is_clock_gate(cell) else next(iter(netlist.inputs(instance).values()))
    path, port = cache[net]
    for net, instance in reversed(trail):
        path = path + (instance,)
        cache[net] = (path, port)
    return cache[net]


# Give each cell without a hierarchical name the unit that most of its loads belong to
def assign_units(netlist, names):
    unit = {name: home_unit(name) for name in names}
    visiting = set()

    def by_loads(instance):
        if unit.get(instance) is not None or instance in visiting:
            return unit.get(instance)
        visiting.add(instance)
        votes = Counter()
        for net in netlist.outputs(instance).values():
            votes[TOP_LEVEL] += len(netlist.port_of.get(net, []))
            for load, _ in netlist.loads.get(net, []):
                votes[by_loads(load)] += 1
        votes.pop(None, None)
        if votes:
            unit[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        return unit.get(instance)

    for name in names:
        by_loads(name)

    # Cells without loads take their drivers' unit
    for name in names:
        if unit[name] is None:
            votes = Counter(unit.get(driver) for net in netlist.inputs(name).values()
                            for driver, _ in netlist.drivers.get(net, []) if driver != "port")
            votes.pop(None, None)
            unit[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes else TOP_LEVEL
    return unit


def register_name(instance):
    base = SYNTHESIS_SUFFIX.sub("", instance)
    head, dot, last = base.rpartition(".")
    return head + dot + re.sub(r"_reg$", "", re.sub(r"\[\d+\]", "", last))


# Nets that carry a flop's output, directly or through buffers and inverters
def output_copies(netlist, net):
    copies = {net}
    stack = [net]
    while stack:
        for load, _ in netlist.loads.get(stack.pop(), []):
            cell = netlist.cell(load)
            if is_buffer(cell) or is_inverter(cell):
                for output in netlist.outputs(load).values():
                    if output not in copies:
                        copies.add(output)
                        stack.append(output)
    return copies


# Net behind buffers and inverters
def root_net(netlist, net):
    for _ in range(100):
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            return net
        cell = netlist.cell(drivers[0][0])
        if not (is_buffer(cell) or is_inverter(cell)):
            return net
        net = next(iter(netlist.inputs(drivers[0][0]).values()))
    return net


# Find the cell that feeds a flop's output back to its input, and the share of time that it holds the value.
# That share is the chance that the cell's output follows the flop's output (its Boolean difference), with the
# cell's other inputs taken as independent, which errs towards loading. An XOR feedback always follows, so a
# counter gives no enable.
def feedback(netlist, cells, activity, flop, data_pin, output_pin):
    copies = output_copies(netlist, netlist.pin_net(flop, output_pin))
    frontier = [(netlist.pin_net(flop, data_pin), 0)]
    seen = set()
    while frontier:
        net, depth = frontier.pop(0)
        net = root_net(netlist, net)
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            continue
        instance = drivers[0][0]
        cell = cells[netlist.cell(instance)]
        if cell.sequential or instance in seen:
            continue
        seen.add(instance)
        inputs = netlist.inputs(instance)
        held = [pin for pin, input_net in inputs.items() if input_net in copies]
        if held:
            function = next((pin.function for pin in cell.pins.values() if pin.direction == "output"), None)
            if function is None:
                return None
            node = parse_expression(function)
            chances = {pin: activity.get(f"{instance}.{pin}", (0.0, 0.5))[1] for pin in pins_of(node)}
            difference = ("xor", substitute(node, held[0], True), substitute(node, held[0], False))
            others = sorted(pins_of(difference))
            if all(evaluate(difference, {pin: bool(state >> bit & 1) for bit, pin in enumerate(others)})
                   for state in range(1 << len(others))):
                return None
            selects = [root_net(netlist, inputs[pin]) for pin in sorted(pins_of(difference)) if pin in inputs]
            return probability(difference, chances), selects
        if depth < 1:
            frontier.extend((input_net, depth + 1) for input_net in inputs.values())
    return None


def substitute(node, pin, value):
    if node[0] == "pin":
        return ("constant", value) if node[1] == pin else node
    if node[0] == "constant":
        return node
    return (node[0],) + tuple(substitute(child, pin, value) for child in node[1:])


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return "\n" + "\n".join(lines) + "\n"


def such_as(items):
    return f" (such as {items[0]})" if items else ""


def share_of(part, whole):
    return part / whole if whole else 0.0


class Design:
    def __init__(self, options):
        self.options = options
        self.clocks = options.clocks.split(",")
        self.read_inputs()
        self.check_inputs()
        self.trace()
        self.sort()
        self.read_layout()
        self.read_flops()

    # Read the inputs
    def read_inputs(self):
        options = self.options
        instances_path = os.path.join(options.power, "instances.tsv")
        for path in [instances_path, options.activity, options.netlist, options.layout] + options.liberty:
            verdict(os.path.isfile(path), "inputs", f"{path} {'exists' if os.path.isfile(path) else 'is missing'}")
        self.cells = read_liberty(options.liberty)
        progress(f"reading {instances_path}")
        self.power = read_instances(instances_path)
        progress(f"reading {options.activity}")
        self.activity = read_activity(options.activity)
        progress(f"reading {options.netlist}")
        directions = {name: Directions({pin: entry.direction for pin, entry in cell.pins.items()}
                                       | {bus: entry.direction for bus, entry in cell.buses.items()})
                      for name, cell in self.cells.items()}
        self.netlist = Netlist(options.netlist, directions)
        self.names = set(self.netlist.instances)
        self.report = {}
        if options.report:
            progress(f"reading {options.report}")
            with open(options.report) as stream:
                self.report = json.load(stream)["figures"]
        self.insertion = options.insertion_ns
        if self.insertion is None:
            self.insertion = next((value for key, value in self.report.items()
                                   if key.startswith("clock_arrival_core_clk_func_slow")), None)

    # Hold the inputs to each other
    def check_inputs(self):
        netlist, power = self.netlist, self.power
        unknown = sorted(netlist.unknown_cells)
        verdict(not unknown, "cells", f"{len(unknown)} cells of the netlist have no Liberty{such_as(unknown)}")
        missing = sorted(self.names - set(power))
        extra = sorted(set(power) - self.names)
        verdict(not missing and not extra, "instances",
                f"{len(self.names)} in the netlist, {len(power)} in instances.tsv, {len(missing)} of the netlist's "
                f"missing from it{such_as(missing)}, {len(extra)} not in the netlist{such_as(extra)}")
        differ = sorted(name for name in self.names if power[name][0] != netlist.cell(name))
        verdict(not differ, "cell types", f"{len(differ)} instances differ in cell between netlist and "
                f"instances.tsv{such_as(differ)}")
        self.total = sum(entry[4] for entry in power.values())
        reference = self.report.get("power_mw", self.options.total_mw)
        verdict(reference is not None and abs(self.total - reference * 1e-3) <= 1e-5, "total",
                f"instances sum to {self.total * 1e3:.3f} mW against the sign-off's "
                + (f"{reference:.3f} mW" if reference is not None else "total, which was not given"))
        self.clock_rates = {}
        for clock in self.clocks:
            toggles = self.activity.get(clock, (0.0, 0.0))[0]
            verdict(toggles > 0, "activity", f"{clock} toggles {toggles:.6g} times a second")
            self.clock_rates[clock] = toggles

    # Trace the clock trees and compare them with the sign-off's clock group
    def trace(self):
        progress("tracing the clock trees")
        netlist = self.netlist
        self.tree, self.sinks, others, self.carried = trace_clocks(netlist, self.cells, self.clocks)
        unexpected = [f"{instance}/{pin}" for instance, pin, _ in others
                      if netlist.cell(instance) != "sg13g2_antennanp"]
        verdict(not unexpected, "clock loads", f"{sum(len(items) for items in self.sinks.values())} clock pins, "
                f"{len(others) - len(unexpected)} antenna cells and {len(unexpected)} other loads on clock "
                f"nets{such_as(unexpected)}")
        clocks_log = os.path.join(self.options.power, "clocks.log")
        if os.path.isfile(clocks_log):
            groups = read_clock_groups(clocks_log)
            differ = sorted(set(self.tree) ^ groups["clock"])
            verdict(not differ, "clock tree", f"{len(self.tree)} cells traced, {len(groups['clock'])} in the "
                    f"sign-off's clock group, {len(differ)} in only one{such_as(differ)}")
        else:
            progress(f"{clocks_log} is missing, so the traced tree is not compared with the sign-off's")
        self.path_cache = {}
        self.sink_paths = {clock: [clock_path(netlist, netlist.pin_net(instance, pin), self.path_cache)[0]
                                   for instance, pin in self.sinks[clock]] for clock in self.clocks}

    # Sort every instance by kind, by the timer's group and by unit
    def sort(self):
        netlist = self.netlist
        self.kind = {}
        self.timer_group = {}
        for name in self.names:
            cell = self.cells[netlist.cell(name)]
            if cell.memory:
                group = next((group for group, pattern in SRAM_GROUPS if pattern.match(name)), None)
                if group is None:
                    verdict(False, "SRAM groups", f"{name} belongs to no SRAM group")
                self.kind[name] = group
                self.timer_group[name] = "macro"
                continue
            self.kind[name] = ("clock tree" if name in self.tree else "sequential" if cell.sequential
                               else "combinational")

            # The timer counts a cell as clock when every output carries a clock, so also a cell without outputs
            outputs = netlist.outputs(name).values()
            self.timer_group[name] = ("clock" if all(net in self.carried for net in outputs)
                                      else "sequential" if cell.sequential else "combinational")
        progress("assigning cells without a hierarchical name to units by their loads")
        unit = assign_units(netlist, sorted(self.names))
        self.unit = {name: CLOCK_TREE if name in self.tree else unit[name] for name in self.names}

    # Read placement and clock routing
    def read_layout(self):
        progress(f"reading {self.options.layout}")
        self.components, self.ports, self.lengths = read_def(self.options.layout, set(self.carried))
        differ = sorted(self.names ^ set(self.components))
        verdict(not differ, "layout", f"{len(self.components)} components in the DEF, {len(differ)} differ from "
                f"the netlist{such_as(differ)}")
        unrouted = sorted(net for net in self.carried if net not in self.lengths and net not in self.clocks)
        verdict(not unrouted, "clock routing", f"{len(self.lengths)} clock nets routed, {len(unrouted)} "
                f"without routing{such_as(unrouted)}")

    # Read each flop's clock path, activity, feedback and clock-pin energy
    def read_flops(self):
        progress("reading every flop's clock path, activity and feedback")
        netlist, cells, activity = self.netlist, self.cells, self.activity
        self.flops = {}
        missing = []
        for name in sorted(self.names):
            if self.kind[name] != "sequential":
                continue
            cell = cells[netlist.cell(name)]
            clock_pin = next(pin for pin, entry in cell.pins.items() if entry.clock)
            output_pin = next(pin for pin, entry in cell.pins.items() if entry.direction == "output")
            path, port = clock_path(netlist, netlist.pin_net(name, clock_pin), self.path_cache)
            keys = [f"{name}.{clock_pin}", f"{name}.{output_pin}"]
            if any(key not in activity for key in keys):
                missing.append(name)
                continue
            found = feedback(netlist, cells, activity, name, "D", output_pin) if "D" in cell.pins else None

            # The timer adds a clock pin's unconditioned arc to its conditional ones, and weighs each condition
            # by the flop's own pin probabilities as if they were independent
            chances = {pin: activity.get(f"{name}.{pin}", (0.0, 0.5))[1] for pin in cell.pins}
            energy = sum((1.0 if arc.when is None else probability(arc.when, chances))
                         * arc.energy(self.options.clock_slew_ns) for arc in cell.pins[clock_pin].power)
            self.flops[name] = {
                "port": port, "gates": [entry for entry in path if is_clock_gate(netlist.cell(entry))],
                "clock": activity[keys[0]][0], "output": activity[keys[1]][0], "power": self.power[name][4],
                "cell": netlist.cell(name), "hold": found[0] if found else None,
                "selects": found[1] if found else [], "energy": energy,
            }
        verdict(not missing, "flop activity", f"{len(self.flops)} flops with clock and output activity, "
                f"{len(missing)} without{such_as(missing)}")

        # Hold the clock-pin energy to the sign-off's figures of flops that hold still
        for cell_name in sorted({flop["cell"] for flop in self.flops.values()}):
            cell = cells[cell_name]
            clock_pin = next(pin for pin, entry in cell.pins.items() if entry.clock)
            holding = [{"D": value, "Q": value, "SCD": scan, "SCE": False, "RESET_B": True}
                       for value in (False, True) for scan in (False, True)]
            energies = [sum((1.0 if arc.when is None else statistics.mean(evaluate(arc.when, state)
                                                                            for state in holding))
                            * arc.energy(slew) for arc in cell.pins[clock_pin].power) for slew in (0.02, 0.15)]
            progress(f"{cell_name}: a holding flop's clock pin takes {energies[0]:.4f} to {energies[1]:.4f} pJ a "
                     "toggle at 20 to 150 ps")
        ratios = [self.power[name][1] / (flop["energy"] * 1e-12 * flop["clock"]) for name, flop in self.flops.items()
                  if flop["clock"] > 1e6 and flop["output"] == 0
                  and all(activity.get(f"{name}.{pin}", (1.0,))[0] == 0 for pin in ("D", "SCD"))]
        ratio = statistics.median(ratios) if ratios else 0.0
        verdict(abs(ratio - 1) <= 0.02, "clock energy model",
                f"internal power of {len(ratios)} flops that hold still is {ratio:.3f} times their clock pins' "
                f"Liberty energy at {self.options.clock_slew_ns * 1000:.0f} ps ({min(ratios, default=0):.3f} to "
                f"{max(ratios, default=0):.3f})")

    def sum_power(self, key):
        sums = defaultdict(float)
        counts = Counter()
        for name in self.names:
            sums[key(name)] += self.power[name][4]
            counts[key(name)] += 1
        return sums, counts


# Tables of kinds, timer groups, units and SRAMs
def breakdown_tables(design):
    run, total = design.options.run, design.total
    by_kind, kind_counts = design.sum_power(lambda name: design.kind[name])
    verdict(abs(sum(by_kind.values()) - total) < 1e-5, "kind table",
            f"kinds sum to {sum(by_kind.values()) * 1e3:.3f} mW")
    rows = [[kind, f"{kind_counts[kind]:,}", milliwatts(by_kind[kind]), percent(by_kind[kind] / total)]
            for kind in KINDS]
    rows.append(["total", f"{len(design.names):,}", milliwatts(total), "100.0%"])
    text = list_table(f"Power by kind, run {run} (mW)", ["Kind", "Cells", "mW", "Share"], rows)

    by_group, group_counts = design.sum_power(lambda name: design.timer_group[name])
    figures = {"clock": "clock_power_mw", "sequential": "sequential_power_mw",
               "combinational": "combinational_power_mw", "macro": "macro_power_mw"}
    rows = [[group, f"{group_counts[group]:,}", milliwatts(by_group[group]),
             f"{design.report[figure]:.2f}" if figure in design.report else "not given"]
            for group, figure in figures.items()]
    text += list_table(f"Power by the timer's groups, run {run} (mW)", ["Group", "Cells", "mW", "Sign-off's figure"],
                       rows)

    by_unit = defaultdict(lambda: defaultdict(float))
    for name in design.names:
        column = design.kind[name] if design.kind[name] in UNIT_COLUMNS else "SRAM"
        by_unit[design.unit[name]][column] += design.power[name][4]
    order = [unit for unit, _ in UNITS] + [TOP_LEVEL, CLOCK_TREE]
    unit_total = sum(sum(columns.values()) for columns in by_unit.values())
    verdict(abs(unit_total - total) < 1e-5 and set(by_unit) <= set(order), "unit table",
            f"units sum to {unit_total * 1e3:.3f} mW")
    rows = []
    for unit in order + ["total"]:
        columns = by_unit[unit] if unit != "total" else {column: sum(by_unit[name][column] for name in order)
                                                         for column in UNIT_COLUMNS}
        subtotal = sum(columns.values())
        rows.append([unit] + [milliwatts(columns.get(column, 0.0)) for column in UNIT_COLUMNS]
                    + [milliwatts(subtotal), percent(subtotal / total)])
    text += list_table(f"Power by unit, run {run} (mW)",
                       ["Unit", "Sequential", "Combinational", "SRAMs", "Clock tree", "Total", "Share"], rows)

    rows = [[f"``{name}``", design.kind[name], milliwatts(design.power[name][4])]
            for name in sorted(design.names) if design.timer_group[name] == "macro"]
    text += list_table(f"SRAM macros, run {run} (mW)", ["Macro", "Group", "mW"], rows)
    progress("kinds: " + ", ".join(f"{kind} {by_kind[kind] * 1e3:.2f}" for kind in KINDS) + " mW")
    return text


# Group flops by register, and split each group into units of one shared enable
def register_groups(design):
    progress("grouping flops by register")
    flops = design.flops
    registers = defaultdict(list)
    for name in flops:
        registers[register_name(name)].append(name)
    groups = []
    for register, members in registers.items():
        if len(members) < 8:
            continue
        entries = [flops[name] for name in members]
        port = entries[0]["port"]
        full = design.clock_rates[port]
        clock_toggles = sum(entry["clock"] for entry in entries)
        changes = [share_of(entry["output"], entry["clock"] / 2) for entry in entries]
        nearest = Counter(entry["gates"][-1] if entry["gates"] else port for entry in entries)
        driver = next(iter(nearest))
        if len(nearest) > 1:
            upper = Counter(entry["gates"][0] for entry in entries if entry["gates"]).most_common(1)[0][0]
            driver = f"{len(nearest)} gates under {upper}"

        # Key each flop by the select nets that the most flops of the group share
        sharing = Counter(select for entry in entries for select in set(entry["selects"]))
        keyed = defaultdict(list)
        for name, entry in zip(members, entries):
            key = None
            if entry["hold"] is not None:
                best = max((sharing[select] for select in entry["selects"]), default=0)
                key = frozenset(select for select in entry["selects"] if sharing[select] == best)
            keyed[key].append(name)
        for key in [key for key, names in keyed.items() if key is not None and len(names) < 4]:
            keyed[None].extend(keyed.pop(key))

        units = []
        for key, names in keyed.items():
            unit_entries = [flops[name] for name in names]
            reach = max(entry["clock"] for entry in unit_entries) / full
            unit_changes = [share_of(entry["output"], entry["clock"] / 2) for entry in unit_entries]
            enable = None
            if key is not None and reach:
                enable = min(1.0, max(1.0 - entry["hold"] for entry in unit_entries) / reach)

            # An enable that is low while a bit changes is not the register's load
            if enable is not None and enable < max(unit_changes) - 1e-9:
                key = enable = None

            # Both the enable and the sum over bits bound the edges at which the value changes
            loads = min(1.0, sum(unit_changes), enable if enable is not None else 1.0)
            units.append({"members": names, "reach": reach, "loads": loads, "lowest": max(unit_changes),
                          "enable": enable,
                          "select_toggles": max(net_toggles(design.netlist, design.activity, net) for net in key)
                          if key is not None and loads == enable else None})
        enabled = [unit for unit in units if unit["enable"] is not None]
        loads = sum(len(unit["members"]) * unit["loads"] for unit in units) / len(members)
        fine = any(len(entry["gates"]) > 1 for entry in entries)
        reach = clock_toggles / (len(members) * full)
        groups.append({
            "register": register, "flops": len(members), "unit": home_unit(members[0]), "driver": driver,
            "fine": fine, "port": port, "reach": reach, "changes": share_of(sum(changes), len(changes)),
            "lowest": max(changes), "highest": min(1.0, sum(changes), sum(unit["loads"] for unit in units)),
            "loads": loads, "flag": loads <= 0.5 and reach > 0 and not fine,
            "enable": share_of(sum(len(unit["members"]) * unit["enable"] for unit in enabled),
                               sum(len(unit["members"]) for unit in enabled)) if enabled else None,
            "power": sum(entry["power"] for entry in entries), "units": units,
        })
    groups.sort(key=lambda group: -group["power"])
    progress(f"{len(groups)} register groups of at least 8 flops, "
             f"{sum(group['flag'] for group in groups)} hold in most cycles")
    return groups


def register_table(design, groups):
    rows = []
    for group in groups:
        notes = (["holds in most cycles"] if group["flag"] else []) + (["behind a fine gate"] if group["fine"] else [])
        rows.append([f"``{group['register']}``", str(group["flops"]), group["unit"], f"``{group['driver']}``",
                     percent(group["reach"]), percent(group["changes"]),
                     f"{percent(group['lowest'])} to {percent(group['highest'])}",
                     percent(group["enable"]) if group["enable"] is not None else "none found",
                     f"{group['power'] * 1e3:.3f}", ", ".join(notes)])
    return list_table(f"Register groups of at least 8 flops, run {design.options.run}",
                      ["Register", "Flops", "Unit", "Clock gate or port", "Edges reaching", "Value changes (per bit)",
                       "At least one bit changes (bounds)", "Loads (enable)", "Sequential (mW)", "Note"], rows)


# Read the instruction memories under the release 2.0 rule: a read for the second instruction of a word or a branch
def fetch_estimate(design):
    progress("estimating the fetch change")
    netlist, activity = design.netlist, design.activity
    rows = []
    savings = [0.0, 0.0, 0.0]
    for memory in sorted(name for name in design.names if name.endswith(INSTRUCTION_MEMORY)):
        tile = memory[: -len(INSTRUCTION_MEMORY)]
        macro = design.cells[netlist.cell(memory)]

        def chance(register):
            matches = [name for name in design.flops if SYNTHESIS_SUFFIX.sub("", name) == tile + register]
            verdict(len(matches) == 1, "fetch registers", f"{tile + register} is {len(matches)} flops")
            return activity[f"{matches[0]}.Q"][1]

        second = chance(SECOND_INSTRUCTION)
        branch = sum(chance(register) for register in BRANCH_REGISTERS)
        enable = activity.get(f"{memory}.{MEMORY_ENABLE}")
        verdict(enable is not None, "fetch enable", f"{memory}.{MEMORY_ENABLE} toggles {enable[0]:.6g} a second at "
                f"probability {enable[1]:.4g}" if enable else f"{memory}.{MEMORY_ENABLE} has no activity")
        edges = activity[f"{memory}.A_CLK"][0] / 2
        connected = list(netlist.instances[memory][1])
        before = macro_input_power(macro, memory, connected, activity, {})
        measured = design.power[memory][1]
        verdict(abs(before - measured) <= 0.005 * measured, "fetch model",
                f"{memory}: {before * 1e3:.4f} mW from the Liberty's input arcs, {measured * 1e3:.4f} mW internal "
                "in the sign-off")

        # Bound the reads by the word's second half alone and by it plus every branch, with independence between
        reads = [second, second + (1 - second) * branch, min(1.0, second + branch)]
        saved = []
        for read in reads:
            toggles = 2 * min(read, 1 - read) * edges
            saved.append(before - macro_input_power(macro, memory, connected, activity,
                                                    {MEMORY_ENABLE: (toggles, read)}))
        for index, saving in enumerate(saved):
            savings[index] += saving
        rows.append([f"``{memory}``", percent(enable[1]), percent(second), percent(branch),
                     f"{percent(reads[0])} to {percent(reads[2])} ({percent(reads[1])})", milliwatts(measured),
                     f"{milliwatts(saved[1])} ({milliwatts(saved[2])} to {milliwatts(saved[0])})"])
    text = list_table(f"Instruction memory reads now and under the release 2.0 fetch rule, run {design.options.run}",
                      ["Macro", "MEN high now", "Second instruction of a word", "Branch or jump in execute",
                       "Reads after (central)", "Internal now (mW)", "Saving (mW)"], rows)
    return text, (savings[2], savings[1], savings[0])


# Gate each register that holds in most cycles, at its enable's share of edges and at its busiest bit's
def gate_estimate(design, groups):
    progress("estimating register gates")
    gate = design.cells["sg13g2_lgcp_1"]
    rows = []
    totals = [0.0, 0.0]
    gates = 0
    flagged = [group for group in groups if group["flag"]]
    for group in flagged:
        full = design.clock_rates[group["port"]]
        estimates = []
        for share in ("loads", "lowest"):
            saved = cost = 0.0
            count = 0
            for unit in group["units"]:
                flop_saving, gate_power = register_gate(unit, unit[share], design.flops, design.cells, gate, full,
                                                        design.options.clock_slew_ns)
                if flop_saving > gate_power:
                    saved += flop_saving
                    cost += gate_power
                    count += 1
            estimates.append((saved, cost, count))
        (saved, cost, count), (saved_busiest, cost_busiest, _) = estimates
        totals[0] += saved - cost
        totals[1] += saved_busiest - cost_busiest
        gates += count
        rows.append([f"``{group['register']}``", str(group["flops"]), str(count), percent(group["reach"]),
                     percent(group["loads"]), f"{saved * 1e3:.3f}", f"{cost * 1e3:.3f}", f"{(saved - cost) * 1e3:.3f}",
                     f"{(saved_busiest - cost_busiest) * 1e3:.3f}"])
    text = list_table(f"Register gates on the groups that hold in most cycles, run {design.options.run}",
                      ["Register", "Flops", "Gates", "Edges reaching", "Loads", "Clock pins (mW)", "Gates (mW)",
                       "Saving (mW)", "Saving at the busiest bit (mW)"], rows)
    return text, totals, gates, len(flagged)


# Clock-pin power that a gate on one shared enable saves, and the gate's own power
def register_gate(unit, loads, flops, cells, gate, full, slew):
    members = unit["members"]
    after = loads * unit["reach"] * full
    flop_saving = sum(flops[name]["energy"] * 1e-12 * (flops[name]["clock"] - min(flops[name]["clock"], after))
                      for name in members)
    load = sum(cells[flops[name]["cell"]].pins["CLK"].capacitance for name in members)
    enable_toggles = unit["select_toggles"]
    if enable_toggles is None:
        enable_toggles = 2 * loads * (1 - loads) * unit["reach"] * full / 2
    gate_power = gate_cost(gate, slew, load, unit["reach"] * full, enable_toggles, min(after, unit["reach"] * full))
    return flop_saving, gate_power


# Split each clock tree into its parts, and estimate a shorter core_clk tree without delay cells
def clock_estimate(design):
    progress("estimating the shorter core_clk tree")
    netlist, options = design.netlist, design.options
    leaf_drivers = {path[-1] for paths in design.sink_paths.values() for path in paths if path}
    gated = set()
    for paths in design.sink_paths.values():
        for path in paths:
            for index, name in enumerate(path):
                if is_clock_gate(netlist.cell(name)):
                    gated.update(path[index + 1:])

    def part_of(name):
        cell = netlist.cell(name)
        if DELAY_CELL.match(cell):
            return "delay cells"
        if is_clock_gate(cell):
            return "clock gates"
        if name in leaf_drivers:
            return "leaf drivers"
        return "below the gates" if name in gated else "trunk"

    parts = defaultdict(lambda: {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "cells": 0, "wire": 0.0})
    for name, clock in design.tree.items():
        part = parts[(clock, part_of(name))]
        part["internal"] += design.power[name][1]
        part["switching"] += design.power[name][2]
        part["leakage"] += design.power[name][3]
        part["cells"] += 1
        part["wire"] += sum(design.lengths.get(net, 0.0) for net in netlist.outputs(name).values())
    rows = []
    for clock in design.clocks:
        parts[(clock, "trunk")]["wire"] += design.lengths.get(netlist.resolve(clock), 0.0)
        for name in ("trunk", "clock gates", "below the gates", "delay cells", "leaf drivers"):
            part = parts[(clock, name)]
            if part["cells"]:
                rows.append([clock, name, f"{part['cells']:,}", milliwatts(part["internal"]),
                             milliwatts(part["switching"]),
                             milliwatts(part["internal"] + part["switching"] + part["leakage"]),
                             f"{part['wire'] / 1000:.1f}"])
    text = list_table(f"Clock tree by part, run {options.run}",
                      ["Clock", "Part", "Cells", "Internal (mW)", "Switching (mW)", "Total (mW)", "Routed wire (mm)"],
                      rows)

    # Count the stages from core_clk's port to its flops
    core = design.clocks[0]
    paths = [path for path, (instance, _) in zip(design.sink_paths[core], design.sinks[core])
             if design.kind[instance] == "sequential"]
    stages = statistics.mean(len(path) for path in paths)
    delays = statistics.mean(sum(1 for name in path if DELAY_CELL.match(netlist.cell(name))) for path in paths)
    inner = statistics.mean(sum(1 for name in path if part_of(name) in ("trunk", "below the gates")) for path in paths)
    depth = Counter(len(path) for path in paths)
    kinds = Counter()
    for name, clock in design.tree.items():
        if clock == core:
            cell = netlist.cell(name)
            kinds["delay cells" if DELAY_CELL.match(cell) else "clock gates" if is_clock_gate(cell)
                  else "inverters" if is_inverter(cell) else "buffers"] += 1
    origin = design.ports.get(core)
    farthest = max((abs(design.components[instance][1] - origin[0]) + abs(design.components[instance][2] - origin[1]),
                    instance) for instance, _ in design.sinks[core]) if origin else None

    # Take out the delay cells, and as many inner stages as the goal needs at the present mean delay of a stage
    delay_cells = parts[(core, "delay cells")]
    delay_saving = delay_cells["internal"] + delay_cells["leakage"]
    inner_internal = parts[(core, "trunk")]["internal"] + parts[(core, "below the gates")]["internal"]
    saving = removed = None
    insertion = design.insertion
    if insertion is not None:
        removed = max(0.0, (insertion - options.insertion_goal_ns) / (insertion / stages))
        saving = delay_saving + min(1.0, max(0.0, removed - delays) / inner) * inner_internal
    rows = [
        ["cells on core_clk", ", ".join(f"{count} {name}" for name, count in kinds.most_common())],
        ["cells from port to flop", f"{min(depth)} to {max(depth)}, mean {stages:.2f} ("
         + ", ".join(f"{count} flops at {level}" for level, count in sorted(depth.items())) + ")"],
        ["delay cells on a path", f"mean {delays:.2f}"],
        ["trunk and inner stages on a path", f"mean {inner:.2f}"],
        ["port place", f"({origin[0]:.1f}, {origin[1]:.1f}) um" if origin else "not in the DEF"],
        ["farthest clock pin", f"{farthest[0]:.0f} um from the port, Manhattan (``{farthest[1]}``)"
         if farthest else "not available"],
        ["mean arrival at the slow corner", f"{insertion:.3f} ns" if insertion is not None else "not given"],
        ["stages to take out for the goal", f"{removed:.2f} (at {insertion / stages:.3f} ns a stage)"
         if removed is not None else "not available"],
        ["internal power of the trunk and inner stages", milliwatts(inner_internal) + " mW"],
    ]
    text += list_table(f"core_clk insertion, run {options.run}", ["Figure", "Value"], rows)
    return text, delay_saving, saving


def main():
    parser = argparse.ArgumentParser(description="Power of a signed-off layout by unit, kind and register")
    parser.add_argument("--power", required=True, help="the sign-off's power folder (instances.tsv, clocks.log)")
    parser.add_argument("--activity", required=True, help="the sign-off's activity.tcl")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--liberty", action="append", required=True, help="typical-corner Liberty, repeatable")
    parser.add_argument("--report", help="the sign-off's report.json, for its power total and clock arrival")
    parser.add_argument("--total-mw", type=float, help="the sign-off's power total, without --report")
    parser.add_argument("--insertion-ns", type=float, help="core_clk's mean arrival at the slow corner")
    parser.add_argument("--run", default="release-1.1-a2", help="run named in the tables' titles")
    parser.add_argument("--clocks", default="core_clk,link_clk,hclk", help="clock ports, core_clk first")
    parser.add_argument("--clock-slew-ns", type=float, default=0.03, help="clock-pin slew for the Liberty tables")
    parser.add_argument("--insertion-goal-ns", type=float, default=2.0)
    parser.add_argument("--goal-mw", type=float, default=80.0)
    parser.add_argument("--output", required=True)
    options = parser.parse_args()
    try:
        run(options)
    except Failure:
        pass
    except (OSError, ValueError, KeyError) as error:
        results.append(False)
        print(f"FAIL input: {error}", flush=True)
    passed = sum(results)
    print(f"{passed} passed, {len(results) - passed} failed", flush=True)
    return 0 if results and all(results) else 1


def run(options):
    design = Design(options)
    total = design.total
    title = f"Power breakdown, run {options.run}"
    text = (f".. Generated by checks/power_breakdown.py from {options.power}, {options.activity},\n"
            f"   {options.netlist} and {options.layout}\n\n{title}\n{'=' * len(title)}\n\n"
            f"Typical corner, workload window: {total * 1e3:.2f} mW over {len(design.names):,} instances.\n")
    text += breakdown_tables(design)
    groups = register_groups(design)
    text += register_table(design, groups)
    fetch_text, fetch = fetch_estimate(design)
    gate_text, gates, gate_count, flagged = gate_estimate(design, groups)
    clock_text, delay_saving, clock = clock_estimate(design)
    text += fetch_text + gate_text + clock_text

    # Sum the estimates against the goal
    clock_range = (delay_saving, clock if clock is not None else delay_saving)
    lowest = fetch[0] + gates[0] + clock_range[0]
    central = fetch[1] + gates[0] + clock_range[1]
    highest = fetch[2] + gates[1] + clock_range[1]
    rows = [
        ["fetch: instruction memory read for a new word or a branch", milliwatts(fetch[1]),
         f"{milliwatts(fetch[0])} to {milliwatts(fetch[2])}"],
        [f"register gates: {gate_count} gates on {flagged} groups", milliwatts(gates[0]),
         f"{milliwatts(gates[0])} to {milliwatts(gates[1])}"],
        [f"core_clk insertion at most {options.insertion_goal_ns} ns, no delay cells",
         milliwatts(clock) if clock is not None else "not available",
         f"{milliwatts(clock_range[0])} to {milliwatts(clock_range[1])}"],
        ["sum", milliwatts(central), f"{milliwatts(lowest)} to {milliwatts(highest)}"],
        ["power after the changes", milliwatts(total - central),
         f"{milliwatts(total - highest)} to {milliwatts(total - lowest)}, goal {options.goal_mw:.2f}"],
    ]
    text += list_table(f"Estimated savings of the release 2.0 changes against run {options.run} (mW)",
                       ["Change", "Saving", "Range"], rows)
    with open(options.output, "w") as stream:
        stream.write(text)
    progress(f"estimates: fetch {milliwatts(fetch[1])}, register gates {milliwatts(gates[0])}, clock tree "
             + (milliwatts(clock) if clock is not None else "not available")
             + f" mW, {milliwatts(total - central)} mW after against {options.goal_mw:.2f} mW")
    verdict(True, "tables", f"written to {options.output}")


# Toggle rate of a net, from the pin that drives it
def net_toggles(netlist, activity, net):
    for instance, pin in netlist.drivers.get(net, []):
        key = pin if instance == "port" else f"{instance}.{pin}"
        if key in activity:
            return activity[key][0]
    return 0.0


# Internal power of a macro's input pins under the given activity, as the sign-off's timer sums it
def macro_input_power(macro, instance, connected, activity, changes):
    def pin_activity(name):
        return changes.get(name, activity.get(f"{instance}.{name}", (0.0, 0.0)))

    total = 0.0
    for name in connected:
        pin = macro.pin(name)
        toggles = pin_activity(name)[0]
        if pin is None or pin.direction != "input" or not toggles:
            continue
        for arc in pin.power:
            duty = 1.0
            if arc.when is not None:
                duty = probability(arc.when, {condition: pin_activity(condition)[1] for condition in pins_of(arc.when)})
            total += duty * arc.energy(0.0) * 1e-12 * toggles
    return total


# Power of a latch gate from its Liberty arcs
def gate_cost(cell, slew, load, clock_toggles, enable_toggles, gated_toggles):
    total = cell.leakage
    for name, toggles in (("CLK", clock_toggles), ("GATE", enable_toggles)):
        for arc in cell.pins[name].power:
            duty = 1.0 if arc.when is None else probability(arc.when, {"CLK": 0.5})
            total += duty * arc.energy(slew) * 1e-12 * toggles
    for arc in cell.pins["GCLK"].power:
        total += arc.energy(slew, load) * 1e-12 * gated_toggles
    return total


if __name__ == "__main__":
    sys.exit(main())
