#!/usr/bin/env python3
# Window of a VCD as pin activity in SAIF

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import Netlist, read_pin_directions  # noqa: E402

UNITS = {"s": 1e12, "ms": 1e9, "us": 1e6, "ns": 1e3, "ps": 1.0, "fs": 1e-3}


# Escape a flat name for the timer's SAIF reader, which wants only the brackets escaped
def saif_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


class Signal:
    __slots__ = ("value", "since", "time", "changes")

    def __init__(self):
        self.value = "x"
        self.since = 0
        self.time = {"0": 0, "1": 0, "x": 0}
        self.changes = 0


# Sum each net's time at 0, 1 and x, and its changes, inside the window
def read_window(path, scope, start_ps, end_ps):
    ids = {}
    widths = {}
    signals = {}
    stack = []
    scale = None
    now = 0
    with open(path) as stream:
        # Read the header for the scope's own variables
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:]) if len(words) > 1 else next(stream).strip()
                found = re.match(r"(\d+)\s*(\w+)", text.replace("$end", "").strip())
                if not found:
                    raise ValueError(f"{path}: cannot read the time scale {text!r}")
                scale = int(found.group(1)) * UNITS[found.group(2)]
            elif words[0] == "$scope":
                stack.append(words[2])
            elif words[0] == "$upscope":
                stack.pop()
            elif words[0] == "$var" and "/".join(stack) == scope:
                width = int(words[2])
                code = words[3]
                name = words[4]
                name = name[1:] if name.startswith("\\") else name
                bits = [name] if width == 1 else []
                if width > 1:
                    found = re.match(r"\[(\d+):(\d+)\]", words[5]) if len(words) > 6 else None
                    if not found:
                        raise ValueError(f"{path}: {name} has no range")
                    high, low = int(found.group(1)), int(found.group(2))
                    step = -1 if high >= low else 1
                    bits = [f"{name}[{index}]" for index in range(high, low + step, step)]
                ids.setdefault(code, []).extend(bits)
                widths[code] = width
                for bit in bits:
                    signals[bit] = Signal()
            elif words[0] == "$enddefinitions":
                break
        if scale is None:
            raise ValueError(f"{path} has no time scale")
        if not ids:
            raise ValueError(f"{path} has no variables in scope {scope}")
        start = start_ps / scale
        end = end_ps / scale

        # Account each value from its change to the next, clipped to the window
        def change(signal, value):
            if value not in "01":
                value = "x"
            if value == signal.value:
                return
            low = max(signal.since, start)
            if now > low:
                signal.time[signal.value] += min(now, end) - low
            if start <= now <= end and signal.value + value in ("01", "10"):
                signal.changes += 1
            signal.value = value
            signal.since = now

        for line in stream:
            if not line or line[0] in "$\n":
                continue
            first = line[0]
            if first == "#":
                now = int(line[1:])
                if now > end:
                    break
            elif first in "01xXzZ":
                code = line[1:].strip()
                if code in ids:
                    change(signals[ids[code][0]], first.lower())
            elif first in "bB":
                value, code = line[1:].split()
                if code in ids:
                    value = value.lower().rjust(widths[code], "0" if value[0] in "01" else value[0])
                    for bit, digit in zip(ids[code], value):
                        change(signals[bit], digit)
            elif first in "rR":
                continue
            else:
                raise ValueError(f"{path}: cannot read {line.strip()[:60]!r}")
    if now < end:
        raise ValueError(f"{path} ends at {now * scale / 1e3:.1f} ns, before the window's end at {end_ps / 1e3:.1f} ns")
    for signal in signals.values():
        low = max(signal.since, start)
        if end > low:
            signal.time[signal.value] += end - low
    return signals, scale


# Write every port and instance pin of the netlist as SAIF, from the nets they sit on
def convert(vcd, scope, netlist_path, liberty, start_ns, end_ns, saif):
    netlist = Netlist(netlist_path, read_pin_directions(liberty))
    signals, scale = read_window(vcd, scope, start_ns * 1e3, end_ns * 1e3)
    duration = round((end_ns - start_ns) * 1e3 / scale)

    def entry(pin, net):
        if net in ("1'b0", "1'b1"):
            level = net[-1]
            return f"({pin} (T0 {duration if level == '0' else 0}) (T1 {duration if level == '1' else 0}) (TX 0) (TC 0))"
        signal = signals.get(net)
        if signal is None:
            return None
        times = [round(signal.time[value]) for value in "01x"]
        return f"({pin} (T0 {times[0]}) (T1 {times[1]}) (TX {times[2]}) (TC {signal.changes}))"

    missing = set()
    pins = 0
    scopes = scope.split("/")
    with open(saif, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        out.write(f'(DESIGN "{scopes[0]}")\n(TIMESCALE {round(scale)} ps)\n(DURATION {duration})\n')
        for name in scopes:
            out.write(f"(INSTANCE {saif_name(name)}\n")
        out.write("  (NET\n")
        for port in netlist.ports:
            line = entry(saif_name(port), netlist.resolve(port))
            if line:
                out.write(f"    {line}\n")
                pins += 1
            else:
                missing.add(port)
        out.write("  )\n")
        for name, (cell, connections) in netlist.instances.items():
            lines = []
            for pin, net in connections.items():
                line = entry(saif_name(pin), net)
                if line:
                    lines.append(line)
                else:
                    missing.add(net)
            if lines:
                out.write(f"  (INSTANCE {saif_name(name)}\n    (NET\n")
                for line in lines:
                    out.write(f"      {line}\n")
                out.write("    )\n  )\n")
                pins += len(lines)
        out.write(")\n" * len(scopes) + ")\n")
    changes = sum(signal.changes for signal in signals.values())
    return len(signals), changes, pins, sorted(missing)


def main():
    parser = argparse.ArgumentParser(description="Write the pin activity of a VCD window as SAIF")
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--scope", required=True, help="the design's scope in the VCD, such as tb/dut")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--start-ns", type=float, required=True)
    parser.add_argument("--end-ns", type=float, required=True)
    parser.add_argument("--saif", required=True)
    options = parser.parse_args()
    nets, changes, pins, missing = convert(options.vcd, options.scope, options.netlist, options.liberty,
                                           options.start_ns, options.end_ns, options.saif)
    print(f"activity: {options.start_ns:.1f} to {options.end_ns:.1f} ns, {nets} nets, {changes} changes, "
          f"{pins} pins written to {options.saif}, {len(missing)} nets not in the dump")
    for net in missing[:5]:
        print(f"activity: not in the dump: {net}")
    return 1 if missing else 0


if __name__ == "__main__":
    sys.exit(main())
