#!/usr/bin/env python3
# Scan shift check

import argparse
import os
import random
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, clock_port, is_buffer, is_inverter, read_pin_directions  # noqa: E402

CHAINS = 8
PLAN = {"core_clk": 6, "link_clk": 1, "hclk": 1}
PATTERN_BITS = 160
MARGIN_CYCLES = 40

results = []


def verdict(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


# Find the scan inputs and scan_out ports that a net reaches through buffers and inverters, and
# through the AND that holds each scan_out low outside shift (the chain enters it on pin A)
def scan_sinks(netlist, net, inverted):
    flops = []
    outputs = []
    pending = [(net, inverted)]
    while pending:
        net, inverted = pending.pop()
        for port in netlist.port_of.get(net, []):
            if port.startswith("scan_out["):
                outputs.append((port, inverted))
        for name, pin in netlist.loads.get(net, []):
            cell = netlist.cell(name)
            if pin == "SCD":
                flops.append((name, inverted))
            elif is_buffer(cell) or is_inverter(cell):
                for output in netlist.outputs(name).values():
                    pending.append((output, inverted ^ is_inverter(cell)))
            elif re.match(r"sg13g2_and2_\d+$", cell) and pin == "A":
                for output in netlist.outputs(name).values():
                    pending.append((output, inverted))
    return flops, outputs


# Follow one chain from scan_in to scan_out
# Each flop's clock is given as its port and the number of gates without a test enable in front of it.
def trace(netlist, index, chained, clock_cache):
    net = netlist.resolve(f"scan_in[{index}]")
    flops = []
    clocks = []
    inverted = False
    ungated = 0
    while True:
        sinks, outputs = scan_sinks(netlist, net, inverted)
        if outputs:
            port, inverted = outputs[0]
            if port != f"scan_out[{index}]":
                return flops, clocks, inverted, ungated, f"ends at {port}"
            return flops, clocks, inverted, ungated, None
        if len(sinks) != 1:
            what = "stops" if not sinks else f"forks into {len(sinks)} scan inputs"
            return flops, clocks, inverted, ungated, f"{what} after {len(flops)} flops"
        flop, inverted = sinks[0]
        if flop in chained:
            return flops, clocks, inverted, ungated, f"meets {flop} twice"
        chained.add(flop)
        flops.append(flop)
        clocks.append(clock_port(netlist, netlist.pin_net(flop, "CLK"), clock_cache))
        ungated += clocks[-1][1] > 0
        outputs = netlist.outputs(flop)
        if outputs.get("Q"):
            net = outputs["Q"]
        elif outputs.get("Q_N"):
            net = outputs["Q_N"]
            inverted = not inverted
        else:
            return flops, clocks, inverted, ungated, f"{flop} drives nothing"


# Build a chain's pattern: alternating bits, a walking one and zero with growing gaps, and a seeded tail
def patterns(index, length):
    bits = "01" * 12
    for gap in range(1, 8):
        bits += "0" * gap + "1"
    for gap in range(1, 8):
        bits += "1" * gap + "0"
    draw = random.Random(1000 + index)
    bits += "".join(draw.choice("01") for _ in range(length - len(bits)))
    return bits[:length]


# Find the first shift at which the whole pattern comes out
def observed_delay(stream, pattern, limit):
    for delay in range(0, limit + 1):
        if stream[delay:delay + len(pattern)] == pattern:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser(description="Shift patterns through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--simulate", required=True, help="simulator command with {netlist} and {plusargs}")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    options = parser.parse_args()

    # Read the netlist
    if not os.path.exists(options.netlist):
        verdict(False, "netlist", f"{options.netlist} does not exist")
        return finish()
    print(f"Reading {options.netlist}", flush=True)
    try:
        netlist = Netlist(options.netlist, read_pin_directions(options.liberty))
    except (OSError, ValueError) as error:
        verdict(False, "netlist", str(error))
        return finish()
    scan_flops = {name for name, (cell, pins) in netlist.instances.items() if "SCD" in pins}
    print(f"{len(netlist.instances)} instances, {len(scan_flops)} scan flops", flush=True)
    if netlist.unknown_cells:
        verdict(False, "cells", f"no Liberty pins for {', '.join(sorted(netlist.unknown_cells)[:5])}")

    # Trace each chain from its ports
    chained = set()
    clock_cache = {}
    chains = []
    for index in range(CHAINS):
        if f"scan_in[{index}]" not in netlist.ports or f"scan_out[{index}]" not in netlist.ports:
            verdict(False, f"chain {index} trace", "scan_in or scan_out port missing")
            chains.append(None)
            continue
        flops, clocks, inverted, ungated, problem = trace(netlist, index, chained, clock_cache)
        domains = sorted({clock or "no clock port" for clock, _ in clocks})
        chains.append({"length": len(flops), "domains": domains, "inverted": inverted,
                       "problem": problem or (None if flops else "no registers")})
        detail = f"{len(flops)} flops on {', '.join(domains) or 'no clock'}"
        if flops:
            detail += f", {flops[0]} to {flops[-1]}"
        if inverted:
            detail += ", inverting"
        if ungated:
            detail += f", {ungated} behind a clock gate without a test enable"
        if problem:
            verdict(False, f"chain {index} trace", f"{detail}; {problem}")
        elif not flops:
            verdict(False, f"chain {index} trace", "no registers between scan_in and scan_out")
        elif len(domains) != 1 or domains[0] == "no clock port":
            verdict(False, f"chain {index} trace", f"{detail}; crosses clock domains")
        else:
            verdict(True, f"chain {index} trace", detail)

    # Hold the stitch to the plan
    loose = scan_flops - chained
    verdict(not loose, "flops in chains", f"{len(chained)} of {len(scan_flops)} scan flops in a chain"
            + (f", {len(loose)} in none (such as {sorted(loose)[0]})" if loose else ""))
    per_domain = {}
    for chain in chains:
        if chain and not chain["problem"] and len(chain["domains"]) == 1:
            per_domain[chain["domains"][0]] = per_domain.get(chain["domains"][0], 0) + 1
    verdict(per_domain == PLAN, "chains per domain",
            ", ".join(f"{domain} {per_domain.get(domain, 0)} (plan {count})" for domain, count in PLAN.items()))

    # Shift the patterns in the simulator
    os.makedirs(options.work, exist_ok=True)
    longest = max([chain["length"] for chain in chains if chain] + [len(scan_flops) // CHAINS, 1])
    cycles = longest + PATTERN_BITS + MARGIN_CYCLES
    pattern_file = os.path.join(options.work, "patterns.txt")
    with open(pattern_file, "w") as stream:
        for index in range(CHAINS):
            stream.write(patterns(index, PATTERN_BITS) + "\n")
    plusargs = f"+cycles={cycles} +pattern_bits={PATTERN_BITS} +patterns={pattern_file}"
    command = options.simulate.format(netlist=options.netlist, plusargs=plusargs)
    log_file = os.path.join(options.work, "shift.log")
    print(f"Shifting {cycles} cycles in the simulator, log in {log_file}", flush=True)
    try:
        with open(log_file, "w") as log:
            run = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, timeout=options.timeout)
        status = run.returncode
    except FileNotFoundError as error:
        verdict(False, "simulation", f"cannot start the simulator: {error}")
        return finish()
    except subprocess.TimeoutExpired:
        verdict(False, "simulation", f"no end after {options.timeout} s")
        return finish()

    # Read back what came out of scan_out
    streams = [""] * CHAINS
    done = False
    with open(log_file) as log:
        for line in log:
            found = re.match(r"SCAN (\d+) ([01xzXZ]{8})\s*$", line)
            if found:
                word = found.group(2).lower()
                for index in range(CHAINS):
                    streams[index] += word[CHAINS - 1 - index]
            elif line.startswith("SCAN DONE"):
                done = True
            elif line.startswith("SCAN ERROR"):
                print(line.rstrip(), flush=True)
    if status != 0 or not done or len(streams[0]) != cycles:
        verdict(False, "simulation", f"exit {status}, {len(streams[0])} of {cycles} cycles seen, see {log_file}")
        return finish()
    verdict(True, "simulation", f"{cycles} shift cycles at 40 ns")

    # Compare each chain's output with its pattern
    for index, chain in enumerate(chains):
        pattern = patterns(index, PATTERN_BITS)
        if chain and chain["inverted"]:
            pattern = pattern.translate(str.maketrans("01", "10"))
        delay = observed_delay(streams[index], pattern, cycles - PATTERN_BITS)
        traced = chain is not None and not chain["problem"] and chain["length"] > 0
        expected = chain["length"] if traced else None
        detail = f"expected after {expected} cycles ({chain['domains'][0]})" if traced else "no traced length"
        if delay is None:
            window = streams[index][expected:expected + PATTERN_BITS] if traced else streams[index][-PATTERN_BITS:]
            verdict(False, f"chain {index} shift", f"{detail}, pattern never seen ({window.count('x')} unknown "
                    f"bits, first bits then {window[:24]!r})")
        elif delay != expected:
            verdict(False, f"chain {index} shift", f"{detail}, seen after {delay}")
        else:
            verdict(True, f"chain {index} shift", f"{detail}, all {PATTERN_BITS} bits seen after exactly {delay}")
    return finish()


def finish():
    passed = sum(1 for ok in results if ok)
    failed = len(results) - passed
    print(f"{passed} passed, {failed} failed", flush=True)
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
