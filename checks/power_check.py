#!/usr/bin/env python3
# Idle-to-full power check

import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import activity  # noqa: E402

RUNS = {"idle": ("idle_start_ns", "idle_end_ns"), "workload": ("window_start_ns", "window_end_ns")}
SCOPE = "masbaton_seq_tb/dut"

results = []


def verdict(ok, name, detail):
    results.append(ok)
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}", flush=True)


# Run one simulation and read its figures and the testbench's verdict
def simulate(command, log_file, timeout):
    print(f"  {os.path.basename(log_file)}: {command[:120]}{'...' if len(command) > 120 else ''}", flush=True)
    try:
        with open(log_file, "w") as log:
            status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                    timeout=timeout).returncode
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        return None, {}, str(error)
    figures = {}
    bench = "no BENCH line"
    first_error = None
    with open(log_file) as log:
        for line in log:
            found = re.match(r"FIGURE (\w+) (-?[\d.]+)", line)
            if found:
                figures[found.group(1)] = float(found.group(2))
            elif line.startswith("BENCH "):
                bench = line.strip()
            elif first_error is None and re.search(r"\berror\b", line, re.I):
                first_error = line.strip()
    if bench != "BENCH PASS" and first_error:
        bench += f", first: {first_error}"
    return status, figures, bench


# Simulate one run on the netlist and write the activity of its steady window
def activity_of(test, options):
    start_name, end_name = RUNS[test]
    plusargs = f"+test={test} +period_ns={options.period_ns}"

    # Find the run's window in the RTL, which runs far faster than the netlist
    status, figures, bench = simulate(options.rtl_simulate.format(plusargs=plusargs),
                                      os.path.join(options.work, f"{test}_rtl.log"), options.timeout)
    if start_name not in figures or end_name not in figures:
        verdict(False, f"{test} window", f"the RTL run printed no {start_name} and {end_name} (exit {status}, {bench})")
        return None
    start = figures[start_name]
    end = min(figures[end_name], start + 1000.0 * options.window_us)
    verdict(end > start, f"{test} window", f"{start:.1f} to {end:.1f} ns of the run's {start_name} to {end_name} "
            f"({figures[end_name] - start:.1f} ns), from the RTL run ({bench})")

    # Dump the netlist over that window, and hold the netlist's run to the RTL's
    vcd = os.path.join(options.work, f"{test}.vcd")
    plusargs += f" +power_vcd={vcd} +power_start_ns={start:.3f} +power_length_ns={end - start:.3f}"
    status, netlist_figures, bench = simulate(options.netlist_simulate.format(netlist=options.netlist,
                                                                              plusargs=plusargs),
                                              os.path.join(options.work, f"{test}_netlist.log"), options.timeout)
    if status is None:
        verdict(False, f"{test} netlist run", f"cannot run the simulator: {bench}")
        return None
    moved = netlist_figures.get(start_name) != figures[start_name]
    verdict(status == 0 and bench.startswith("BENCH PASS") and not moved, f"{test} netlist run",
            f"exit {status}, {bench}, window starts at {netlist_figures.get(start_name, 'no figure')} ns"
            + (f" against {figures[start_name]} in the RTL" if moved else " as in the RTL"))

    # Turn the window into pin activity
    saif = os.path.join(options.work, f"{test}.saif")
    try:
        nets, changes, pins, missing = activity.convert(vcd, SCOPE, options.netlist, options.liberty, start, end, saif)
    except (OSError, ValueError) as error:
        verdict(False, f"{test} activity file", str(error))
        return None
    verdict(changes > 0 and not missing, f"{test} activity file",
            f"{nets} nets with {changes} changes in {end - start:.1f} ns, {pins} pins in {saif}"
            + (f", {len(missing)} nets not dumped (such as {missing[0]})" if missing else ""))
    if missing:
        return None
    if os.path.exists(vcd):
        os.remove(vcd)
    return saif


def main():
    parser = argparse.ArgumentParser(description="Idle standard-cell power over full-load standard-cell power")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--layout", required=True, help="DEF of the same netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--rtl-simulate", required=True, help="simulator command for the RTL with {plusargs}")
    parser.add_argument("--netlist-simulate", required=True,
                        help="simulator command for the netlist with {netlist} and {plusargs}")
    parser.add_argument("--timer", required=True, help="command that runs power_check.tcl")
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--spef", default="")
    parser.add_argument("--period-ns", required=True)
    parser.add_argument("--window-us", type=float, default=60.0)
    parser.add_argument("--idle-activity", help="use this SAIF for idle instead of simulating")
    parser.add_argument("--full-activity", help="use this SAIF for full load instead of simulating")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=3600)
    options = parser.parse_args()
    os.makedirs(options.work, exist_ok=True)

    for path, name in ((options.netlist, "netlist"), (options.layout, "layout")):
        if not os.path.exists(path):
            verdict(False, name, f"{path} does not exist")
            return finish()

    # Gather the activity of both runs
    print(f"Activity of {options.netlist}", flush=True)
    given = {"idle": options.idle_activity, "workload": options.full_activity}
    files = {}
    for test in RUNS:
        if given[test]:
            verdict(os.path.exists(given[test]), f"{test} activity file", f"{given[test]}, given")
            files[test] = given[test] if os.path.exists(given[test]) else None
        else:
            files[test] = activity_of(test, options)
    if None in files.values():
        return finish()

    # Weigh both in the timer on the layout
    print(f"Power of {options.layout} at the typical corner", flush=True)
    environment = dict(os.environ, POWER_LAYOUT=options.layout, POWER_SDC=options.sdc, POWER_SPEF=options.spef,
                       POWER_SCOPE=SCOPE, POWER_IDLE_SAIF=files["idle"], POWER_FULL_SAIF=files["workload"])
    log_file = os.path.join(options.work, "power.log")
    try:
        with open(log_file, "w") as log:
            run = subprocess.run(shlex.split(options.timer), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                 text=True, env=environment, timeout=options.timeout)
            log.write(run.stdout)
    except (FileNotFoundError, subprocess.TimeoutExpired) as error:
        verdict(False, "timer", f"cannot run: {error}")
        return finish()
    summary = None
    for line in run.stdout.splitlines():
        found = re.match(r"(PASS|FAIL) (.*)", line)
        if found:
            results.append(found.group(1) == "PASS")
            print(line, flush=True)
        elif re.match(r"\d+ passed, \d+ failed", line):
            summary = line
    if run.returncode != 0 and summary is None:
        verdict(False, "timer", f"exit {run.returncode} without a summary, see {log_file}")
    elif run.returncode != 0 and all(results):
        verdict(False, "timer", f"exit {run.returncode}, see {log_file}")
    return finish()


def finish():
    passed = sum(1 for ok in results if ok)
    print(f"{passed} passed, {len(results) - passed} failed", flush=True)
    return 1 if passed != len(results) or not results else 0


if __name__ == "__main__":
    sys.exit(main())
