#!/usr/bin/env python3
# Four-state reset check

import argparse
import os
import re
import shlex
import subprocess
import sys

CONTROL = ["cmd_ready", "cpl_valid", "rx_ready", "tx_valid", "tx_last", "hreadyout", "hresp", "scan_out"]
DATA = {"cpl_data": "where cpl_valid is high", "tx_data": "where the lane's tx_valid is high",
        "hrdata": "at the end of a read's data phase"}

results = []


def verdict(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


# List the outputs that a top module's source declares
def output_ports(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    ports = re.findall(r"\boutput\s+(?:logic|wire|reg)?\s*(?:\[[^\]]*\])?\s*(\w+)", text)
    return sorted(set(ports))


# Simulate one view and judge its outputs
def run(name, command, work, timeout):
    log_file = os.path.join(work, f"{name}.log")
    print(f"Simulating the {name} view, log in {log_file}", flush=True)
    try:
        with open(log_file, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except FileNotFoundError as error:
        verdict(False, f"{name} simulation", f"cannot start the simulator: {error}")
        return
    except subprocess.TimeoutExpired:
        verdict(False, f"{name} simulation", f"no end after {timeout} s")
        return

    # Read the per-port counts
    counts = {}
    done = False
    with open(log_file) as log:
        for line in log:
            found = re.match(r"RESET PORT (\w+) samples=(\d+) unknown=(\d+) required=(\d+) missed=(\d+) "
                             r"first_unknown_ns=(-?[\d.]+)", line)
            if found:
                counts[found.group(1)] = [int(value) for value in found.groups()[1:5]] + [float(found.group(6))]
            elif re.match(r"RESET [\d.]+ ns: ", line):
                print(f"  {line.strip()}", flush=True)
                done = done or line.rstrip().endswith("done")
    verdict(status == 0 and done, f"{name} simulation", f"exit {status}" + ("" if done else ", the run did not finish"))

    # Judge every port that the testbench watches
    for port in CONTROL + list(DATA):
        if port not in counts:
            verdict(False, f"{name} {port}", "no count in the log")
            continue
        samples, unknown, required, missed, first = counts[port]
        if port in CONTROL:
            detail = f"{unknown} of {samples} samples unknown"
            if unknown:
                detail += f", first at {first:.1f} ns"
            verdict(samples > 0 and unknown == 0, f"{name} {port}", detail)
        else:
            detail = (f"{missed} of {required} samples unknown {DATA[port]}, "
                      f"{unknown} of {samples} unknown in all")
            verdict(missed == 0, f"{name} {port}", detail)


def main():
    parser = argparse.ArgumentParser(description="Require known control outputs after reset, in each view")
    parser.add_argument("--run", action="append", required=True, metavar="NAME=COMMAND",
                        help="a view's name and the simulator command that runs the reset testbench on it")
    parser.add_argument("--top", action="append", default=[], metavar="NAME=FILE",
                        help="the source that declares the view's top ports")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=1200)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)
    tops = dict(entry.split("=", 1) for entry in options.top)

    for entry in options.run:
        name, command = entry.split("=", 1)

        # Check that every output of the view is watched
        if name in tops:
            if not os.path.exists(tops[name]):
                verdict(False, f"{name} ports", f"{tops[name]} does not exist")
                continue
            outputs = output_ports(tops[name])
            unwatched = [port for port in outputs if port not in CONTROL and port not in DATA]
            verdict(outputs and not unwatched, f"{name} ports",
                    f"{len(outputs)} outputs in {tops[name]}" + (f", not watched: {', '.join(unwatched)}"
                                                                  if unwatched else ", all watched"))
            if not outputs:
                continue
        run(name, command, options.work, options.timeout)

    passed = sum(1 for ok in results if ok)
    print(f"{passed} passed, {len(results) - passed} failed", flush=True)
    return 1 if passed != len(results) or not results else 0


if __name__ == "__main__":
    sys.exit(main())
