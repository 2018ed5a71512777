#!/usr/bin/env python3
# Reset domain crossing check

import argparse
import fnmatch
import itertools
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist  # noqa: E402

DOMAINS = {"core_clk": "core_rst_n", "link_clk": "link_rst_n", "hclk": "hresetn"}
CONSTANTS = {"scan_en": 0, "test_mode": 0}

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|(\w+)\s*\(([^()]*)\)\s*\{|\}|(\w+)\s*:\s*("[^"]*"|[^;{}]*?)\s*;'
                           r'|\w+\s*\((?:[^()"]|"[^"]*")*\)\s*;|\S', re.S)
CONSTANT_NET = re.compile(r"^1'[bB]([01])$")

results = []


def verdict(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


# Pin lookup that falls back from a bus bit to its bus
class Pins(dict):

    def get(self, pin, default=None):
        if pin in self:
            return self[pin]
        return dict.get(self, pin.split("[")[0], default)


class Cell:

    def __init__(self):
        self.directions = Pins()
        self.functions = {}
        self.clock_pins = set()
        self.async_pins = set()
        self.next_state = None
        self.gate_clock = None
        self.gate_enable = set()
        self.sequential = False


# Read directions, functions, registers and clock gates from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        stack = []
        with open(path) as stream:
            text = stream.read()
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, attribute, value = match.group(1, 2, 3, 4)
            token = match.group(0)
            if group:
                stack.append((group, argument.strip().strip('"')))
                if group == "cell" and len(stack) == 2:
                    cell = cells.setdefault(stack[-1][1], Cell())
                continue
            if token == "}":
                if stack:
                    stack.pop()
                continue
            if not attribute or len(stack) < 3 or stack[1][0] != "cell" or stack[2][0] == "test_cell":
                continue
            value = value.strip().strip('"')
            kind, name = stack[-1]
            if kind in ("pin", "bus") and attribute == "direction":
                cell.directions[name] = value
            elif kind == "pin" and attribute == "function":
                cell.functions[name] = value
            elif kind == "pin" and attribute == "clock_gate_clock_pin":
                cell.gate_clock = name
            elif kind == "pin" and attribute == "clock_gate_enable_pin":
                cell.gate_enable.add(name)
            elif kind in ("ff", "latch") and len(stack) == 3:
                cell.sequential = True
                pins = set(re.findall(r"[A-Za-z_]\w*", value))
                if attribute in ("clocked_on", "enable"):
                    cell.clock_pins |= pins
                elif attribute in ("clear", "preset"):
                    cell.async_pins |= pins
                elif attribute in ("next_state", "data_in"):
                    cell.next_state = value
    return cells


# Turn a Liberty function into a Python expression over the pin values
def compile_function(function):
    text = re.sub(r"[A-Za-z_]\w*", lambda found: f"v[{found.group(0)!r}]", function)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    names = re.findall(r"[A-Za-z_]\w*", function)
    return compile(f"({text}) & 1", function, "eval"), sorted(set(names))


class Design:

    def __init__(self, netlist, cells, constants):
        self.netlist = netlist
        self.cells = cells
        self.compiled = {}
        self.dependency_cache = {}
        self.constant = {}
        self.kinds = {}
        self.live = {}
        self._propagate(constants)

    def kind(self, name):
        if name in self.kinds:
            return self.kinds[name]
        self.kinds[name] = self._kind(self.cells[self.netlist.cell(name)])
        return self.kinds[name]

    def _kind(self, cell):
        if cell.sequential:
            return "flop"
        if cell.gate_clock:
            return "gate"
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if outputs and all(pin in cell.functions for pin in outputs):
            return "logic"
        return "box"

    def value(self, net):
        found = CONSTANT_NET.match(net)
        return int(found.group(1)) if found else self.constant.get(net)

    # Find which pins a function depends on, and its value when it depends on none
    def depends(self, function, values):
        key = (function, tuple(sorted(values.items())))
        if key in self.dependency_cache:
            return self.dependency_cache[key]
        if function not in self.compiled:
            self.compiled[function] = compile_function(function)
        code, names = self.compiled[function]
        free = [name for name in names if name not in values]
        outcomes = {}
        for bits in itertools.product((0, 1), repeat=len(free)):
            assignment = dict(values, **dict(zip(free, bits)))
            outcomes[bits] = eval(code, {}, {"v": assignment})
        live = set()
        for index, name in enumerate(free):
            if any(outcome != outcomes[bits[:index] + (1,) + bits[index + 1:]]
                   for bits, outcome in outcomes.items() if bits[index] == 0):
                live.add(name)
        constant = None if live else next(iter(outcomes.values()))
        self.dependency_cache[key] = (live, constant)
        return live, constant

    def pin_values(self, name):
        values = {}
        for pin, net in self.netlist.inputs(name).items():
            value = self.value(net)
            if value is not None:
                values[pin] = value
        return values

    # Hold the test ports at their functional values and carry them through the logic
    def _propagate(self, constants):
        for port, value in constants.items():
            self.constant[self.netlist.resolve(port)] = value
        pending = [name for name in self.netlist.instances if self.kind(name) == "logic"]
        while pending:
            name = pending.pop()
            cell = self.cells[self.netlist.cell(name)]
            for pin, net in self.netlist.outputs(name).items():
                if net in self.constant or pin not in cell.functions:
                    continue
                _, constant = self.depends(cell.functions[pin], self.pin_values(name))
                if constant is not None:
                    self.constant[net] = constant
                    pending.extend(load for load, _ in self.netlist.loads.get(net, [])
                                   if self.kind(load) == "logic")

    # Give the input nets that can still move a logic output
    def live_inputs(self, name, pin):
        if (name, pin) not in self.live:
            cell = self.cells[self.netlist.cell(name)]
            live, _ = self.depends(cell.functions[pin], self.pin_values(name))
            self.live[(name, pin)] = [self.netlist.pin_net(name, input_pin) for input_pin in live]
        return self.live[(name, pin)]

    def flop_data_nets(self, name):
        cell = self.cells[self.netlist.cell(name)]
        live, _ = self.depends(cell.next_state, self.pin_values(name))
        return [self.netlist.pin_net(name, pin) for pin in live if self.netlist.pin_net(name, pin)]

    def driver(self, net):
        drivers = self.netlist.drivers.get(net, [])
        return drivers[0] if len(drivers) == 1 else (None, None)


# Trace a clock back through buffers, inverters and clock gates to its port
def clock_domain(design, net, cache):
    trail = []
    domain = None
    while net is not None and net not in cache and len(trail) < 500:
        trail.append(net)
        name, pin = design.driver(net)
        if name == "port":
            domain = pin
            break
        kind = design.kind(name) if name else None
        if kind == "gate":
            net = design.netlist.pin_net(name, design.cells[design.netlist.cell(name)].gate_clock)
        elif kind == "logic":
            inputs = [input_net for input_net in design.live_inputs(name, pin) if design.value(input_net) is None]
            net = inputs[0] if len(inputs) == 1 else None
        else:
            net = None
    if net in cache:
        domain = cache[net]
    for seen in trail:
        cache[seen] = domain
    return domain


# Walk a cone backwards through logic, calling back at each flop output and port
def cone(design, nets, visit):
    pending = list(nets)
    seen = set()
    while pending:
        net = pending.pop()
        if net is None or net in seen or design.value(net) is not None:
            continue
        seen.add(net)
        name, pin = design.driver(net)
        if name == "port":
            visit("port", pin)
        elif name and design.kind(name) == "flop":
            visit("flop", name)
        elif name and design.kind(name) == "logic":
            pending.extend(design.live_inputs(name, pin))


def main():
    parser = argparse.ArgumentParser(description="Find data paths that a foreign asynchronous reset can upset")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=RESET",
                        help="clock port and its own reset port, replacing the built-in table")
    parser.add_argument("--constant", action="append", default=[], metavar="PORT=VALUE",
                        help="input port held constant, replacing the built-in list")
    parser.add_argument("--synchronizer", action="append", default=[], metavar="PATTERN",
                        help="instance names of synchronizer first stages, in place of the structural rule")
    options = parser.parse_args()
    domains = dict(item.split("=", 1) for item in options.domain) if options.domain else DOMAINS
    constants = ({port: int(value) for port, value in (item.split("=", 1) for item in options.constant)}
                 if options.constant else CONSTANTS)

    # Read the Liberty and the netlist
    print(f"Reading {len(options.liberty)} Liberty files", flush=True)
    try:
        cells = read_liberty(options.liberty)
    except OSError as error:
        verdict(False, "liberty", str(error))
        return finish()
    print(f"Reading {options.netlist}", flush=True)
    try:
        netlist = Netlist(options.netlist, {name: cell.directions for name, cell in cells.items()})
    except (OSError, ValueError) as error:
        verdict(False, "netlist", str(error))
        return finish()
    if netlist.unknown_cells:
        verdict(False, "cells", f"not in the Liberty: {', '.join(sorted(netlist.unknown_cells))}")
        return finish()
    held = {port: value for port, value in constants.items() if port in netlist.ports}
    design = Design(netlist, cells, held)
    print(f"{len(netlist.instances)} instances, {len(design.constant)} constant nets with "
          f"{', '.join(f'{port}={value}' for port, value in held.items()) or 'no test port held'}", flush=True)

    # Sort the instances and find each flop's clock
    flops = [name for name in netlist.instances if design.kind(name) == "flop"]
    gates = [name for name in netlist.instances if design.kind(name) == "gate"]
    boxes = [name for name in netlist.instances if design.kind(name) == "box"]
    if boxes:
        print(f"{len(boxes)} instances without a function, such as {boxes[0]} ({netlist.cell(boxes[0])}); "
              "their inputs are not judged and their outputs carry no reset", flush=True)
    if not flops:
        verdict(False, "flops", "no flip-flops in the netlist")
        return finish()
    clock_cache = {}
    domain_of = {}
    for name in flops + gates:
        cell = cells[netlist.cell(name)]
        pins = sorted(cell.clock_pins) if cell.sequential else [cell.gate_clock]
        found = {clock_domain(design, netlist.pin_net(name, pin), clock_cache) for pin in pins}
        domain_of[name] = found.pop() if len(found) == 1 else None
    unclocked = [name for name in flops + gates if domain_of[name] not in domains]
    per_domain = Counter(domain_of[name] for name in flops)
    print("Flops per clock: " + ", ".join(f"{domain} {count}" for domain, count in sorted(per_domain.items(),
                                                                                          key=str)), flush=True)
    used = [domain for domain in domains if per_domain[domain]]
    verdict(bool(used) and not unclocked, "clock domains",
            f"{len(used)} of {len(domains)} listed clocks drive flops"
            + (f", {len(unclocked)} flops or gates on no listed clock, such as {unclocked[0]} "
               f"({domain_of[unclocked[0]]})" if unclocked else ""))
    if not used:
        return finish()

    # Collect the resets that can clear or set each flop
    resets = {}

    def flop_resets(name):
        if name in resets:
            return resets[name]
        resets[name] = set()
        found = set()
        cell = cells[netlist.cell(name)]
        nets = [netlist.pin_net(name, pin) for pin in cell.async_pins]

        def visit(kind, item):
            found.update({item} if kind == "port" else flop_resets(item))
        cone(design, nets, visit)
        resets[name] = found
        return found

    sys.setrecursionlimit(100000)
    for name in flops:
        flop_resets(name)
    groups = Counter((domain_of[name], ", ".join(sorted(resets[name])) or "none") for name in flops)
    for (domain, cleared), count in sorted(groups.items(), key=str):
        print(f"  {domain}: {count} flops cleared or set by {cleared}", flush=True)

    # Find synchronizer first stages
    data_loads = defaultdict(list)
    for name in flops:
        for net in design.flop_data_nets(name):
            data_loads[net].append(name)
    if options.synchronizer:
        first_stages = {name for name in flops
                        if any(fnmatch.fnmatchcase(name, pattern) for pattern in options.synchronizer)}
        print(f"Synchronizer first stages by name: {len(first_stages)} flops match "
              f"{', '.join(options.synchronizer)}", flush=True)
    else:
        first_stages = set()
        for name in flops:
            loads = [(net, load) for net in netlist.outputs(name).values() if net
                     for load in [load for load, _ in netlist.loads.get(net, [])] + netlist.port_of.get(net, [])]
            if len(loads) != 1:
                continue
            net, follower = loads[0]
            if follower in data_loads[net] and follower != name and domain_of[follower] == domain_of[name]:
                first_stages.add(name)
        print(f"Synchronizer first stages by structure: {len(first_stages)} flops that feed only the data pin of "
              "one other flop on their own clock", flush=True)

    # Judge every flop data pin, clock gate enable and output port
    targets = []
    for name in flops:
        targets.append((name, domain_of[name], {domains.get(domain_of[name])} | resets[name],
                        design.flop_data_nets(name)))
    for name in gates:
        enables = [netlist.pin_net(name, pin) for pin in cells[netlist.cell(name)].gate_enable]
        targets.append((f"{name} (clock gate enable)", domain_of[name], {domains.get(domain_of[name])}, enables))
    for port, direction in sorted(netlist.ports.items()):
        if direction != "output":
            continue
        net = netlist.resolve(port)
        drivers = set()
        cone(design, [net], lambda kind, item: drivers.add(item) if kind == "flop" else None)
        clocks = sorted({domain_of[item] for item in drivers if domain_of[item]})
        if clocks:
            targets.append((f"{port} (output)", "/".join(clocks), {domains.get(clock) for clock in clocks}, [net]))

    print(f"Judging the data pins of {len(flops)} flops, the enables of {len(gates)} clock gates and "
          f"{len(targets) - len(flops) - len(gates)} output ports", flush=True)
    crossings = Counter()
    exempt = 0
    print("Crossings (source flop, its foreign reset, destination):", flush=True)
    for target, domain, allowed, nets in targets:
        sources = set()
        cone(design, nets, lambda kind, item: sources.add(item) if kind == "flop" else None)
        for source in sorted(sources):
            for reset in sorted(resets[source] - allowed):
                if target in first_stages:
                    exempt += 1
                    continue
                crossings[(reset, domain)] += 1
                print(f"  {source} ({domain_of[source]}) cleared by {reset} -> {target} ({domain})", flush=True)
    print(f"{exempt} paths end at synchronizer first stages and are not counted", flush=True)

    # Count the crossings of each reset into each domain
    reset_ports = sorted(set().union(*resets.values()))
    for domain in sorted({domain for _, domain, _, _ in targets if domain} | set(used)):
        for reset in reset_ports:
            if reset in {domains.get(clock) for clock in domain.split("/")}:
                continue
            count = crossings[(reset, domain)]
            verdict(count == 0, f"{reset} into {domain}", f"{count} crossings")
    return finish()


def finish():
    passed = sum(1 for ok in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
