# Flat netlist reader

import re
from collections import defaultdict

TOKEN = re.compile(r"\\\S+|\d+'[bhdoBHDO][0-9a-fA-FxXzZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


# Strip the escape from a Verilog name
def plain(name):
    return name[1:] if name.startswith("\\") else name


# Read each cell's pin directions from Liberty
def read_pin_directions(liberty_files):
    directions = {}
    for path in liberty_files:
        cell = None
        pin = None
        with open(path) as stream:
            for line in stream:
                found = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w!\[\]]+)\"?\s*\)", line)
                if found and cell:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?\s*;", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    pin = None
    return directions


# Hold one flat module, with the loads and drivers of each net
class Netlist:

    def __init__(self, path, directions):
        self.path = path
        self.directions = directions
        self.ports = {}
        self.instances = {}
        self.alias = {}
        self.unknown_cells = set()
        self._parse(open(path).read())
        self._index()

    def _statements(self, text):
        statement = []
        for token in TOKEN.findall(text):
            if token.startswith("//") or token.startswith("/*"):
                continue
            if token == ";":
                yield statement
                statement = []
            else:
                statement.append(token)

    def _parse(self, text):
        modules = 0
        for words in self._statements(text):
            if not words:
                continue
            if words[0] == "module":
                modules += 1
                if modules > 1:
                    raise ValueError(f"{self.path} holds more than one module; write it flat")
                continue
            if words[0] == "endmodule":
                words = words[1:]
                if not words:
                    continue
                if words[0] == "module":
                    raise ValueError(f"{self.path} holds more than one module; write it flat")
            if words[0] in ("input", "output", "inout"):
                self._declare(words)
            elif words[0] in ("wire", "supply0", "supply1", "tri"):
                continue
            elif words[0] == "assign":
                self._assign(words)
            else:
                self._instance(words)
        if modules != 1:
            raise ValueError(f"{self.path} holds no module")

    def _declare(self, words):
        direction = words[0]
        rest = words[1:]
        low = high = None
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            rest = rest[5:]
        for name in "".join(rest).split(","):
            if not name:
                continue
            name = plain(name)
            if low is None:
                self.ports[name] = direction
            else:
                for index in range(min(low, high), max(low, high) + 1):
                    self.ports[f"{name}[{index}]"] = direction

    # Read one net reference, a bit of a bus or a whole name
    def _net(self, words, start):
        name = plain(words[start])
        position = start + 1
        if position < len(words) and words[position] == "[" and not words[start].startswith("\\"):
            name = f"{name}[{words[position + 1]}]"
            position += 3
        return name, position

    def _assign(self, words):
        left, position = self._net(words, 1)
        if words[position] != "=":
            raise ValueError(f"{self.path}: cannot read assign {' '.join(words)}")
        right, _ = self._net(words, position + 1)
        self.alias[left] = right

    def _instance(self, words):
        cell = words[0]
        name = plain(words[1])
        if words[2] != "(":
            raise ValueError(f"{self.path}: cannot read instance {' '.join(words[:6])}")
        pins = {}
        position = 3
        while position < len(words) and words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise ValueError(f"{self.path}: {name} connects pins by order, which is not read")
            pin = words[position + 1]
            position += 3
            if words[position] == ")":
                position += 1
                continue
            if words[position] == "{":
                nets = []
                position += 1
                while words[position] != "}":
                    if words[position] == ",":
                        position += 1
                        continue
                    net, position = self._net(words, position)
                    nets.append(net)
                for bit, net in enumerate(reversed(nets)):
                    pins[f"{pin}[{bit}]"] = net
                position += 1
            else:
                net, position = self._net(words, position)
                pins[pin] = net
            if words[position] != ")":
                raise ValueError(f"{self.path}: {name} pin {pin} has an expression, which is not read")
            position += 1
        self.instances[name] = (cell, pins)
        if cell not in self.directions:
            self.unknown_cells.add(cell)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def _index(self):
        self.loads = defaultdict(list)
        self.drivers = defaultdict(list)
        self.port_of = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.resolve(port)
            self.port_of[net].append(port)
            if direction == "input":
                self.drivers[net].append(("port", port))
        for name, (cell, pins) in self.instances.items():
            for pin, net in pins.items():
                net = self.resolve(net)
                pins[pin] = net
                direction = self.directions.get(cell, {}).get(pin)
                if direction == "output":
                    self.drivers[net].append((name, pin))
                elif direction == "input":
                    self.loads[net].append((name, pin))

    def cell(self, name):
        return self.instances[name][0]

    def pin_net(self, name, pin):
        return self.instances[name][1].get(pin)

    def inputs(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.directions.get(cell, {}).get(pin) == "input"}

    def outputs(self, name):
        cell, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if self.directions.get(cell, {}).get(pin) == "output"}


def is_buffer(cell):
    return re.match(r"sg13g2_(buf|dlygate\w*|dly\d\w*)_\d+$", cell) is not None


def is_inverter(cell):
    return re.match(r"sg13g2_inv_\d+$", cell) is not None


def is_clock_gate(cell):
    return re.match(r"sg13g2_s?lgcp_\d+$", cell) is not None


# Follow a clock back to its port, counting the gates that have no test enable
def clock_port(netlist, net, cache=None):
    path = []
    port = None
    upstream = 0
    for _ in range(200):
        if cache is not None and net in cache:
            port, upstream = cache[net]
            break
        drivers = netlist.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "port":
            port = drivers[0][1] if len(drivers) == 1 else None
            path.append((net, False))
            break
        name = drivers[0][0]
        cell = netlist.cell(name)
        path.append((net, is_clock_gate(cell) and "SCE" not in netlist.instances[name][1]))
        if is_clock_gate(cell):
            net = netlist.pin_net(name, "CLK")
        elif is_buffer(cell) or is_inverter(cell):
            inputs = list(netlist.inputs(name).values())
            net = inputs[0] if len(inputs) == 1 else None
        else:
            net = None
        if net is None:
            break

    # Count the gates without a test enable from each net of the path back to the port
    for seen, plain_gate in reversed(path):
        upstream += plain_gate
        if cache is not None:
            cache[seen] = (port, upstream)
    return port, upstream
