#!/usr/bin/env python3
"""Equivalence job setup"""

import argparse
import re
import shutil
import sys
from pathlib import Path


def drop_output_ports(text, ports):
    # Turn each named output into a plain wire, so the scan chain ends stay connected inside
    for port in ports:
        header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
        if not header:
            sys.exit("eqcheck_job: no module header in the netlist")
        names = [name.strip() for name in header.group(1).split(",")]
        if port not in names:
            sys.exit(f"eqcheck_job: the netlist has no port {port}")
        kept = ",\n    ".join(name for name in names if name != port)
        text = text[: header.start(1)] + kept + text[header.end(1):]
        text, count = re.subn(
            rf"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]+\]\s*)?){re.escape(port)}\s*;",
            rf"\1wire\2{port};",
            text,
            count=1,
            flags=re.M,
        )
        if count != 1:
            sys.exit(f"eqcheck_job: no output declaration of {port}")
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="job folder; inputs go into its in/ folder")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--hints", required=True)
    parser.add_argument("--findings", required=True, help="the reference's findings")
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[], help="PORT=VALUE")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--wall", type=int, default=1800)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Use the real folder, because the checker refuses paths through links
    work = Path(args.work).resolve()
    inputs = work / "in"
    print(f"eqcheck_job: preparing {work}")
    if not (inputs / "ref.v").is_file() or not (inputs / "ref.v.boxes").is_file():
        sys.exit(f"eqcheck_job: {inputs}/ref.v and its .boxes file must be written first")

    # Copy the netlist without the ports the reference lacks
    netlist = Path(args.netlist).read_text()
    (inputs / "net.v").write_text(drop_output_ports(netlist, args.remove_port))
    print(f"eqcheck_job: {args.netlist} copied without {', '.join(args.remove_port) or 'no port'}")

    # Copy the synthesis hints beside it
    hints = inputs / "hints"
    if hints.exists():
        shutil.rmtree(hints)
    shutil.copytree(Path(args.hints).resolve(), hints)
    needs = [line[len("# the job needs "):].strip()
             for line in (hints / "hints.lec").read_text().splitlines()
             if line.startswith("# the job needs ")]

    # Let an x of the RTL take any value where the reference holds one, as a read past an array's end does
    kinds = {line.split()[0] for line in Path(args.findings).read_text().splitlines() if line.strip()}
    open_values = sorted(kinds & {"x", "undriven", "full_case", "parallel_case"})
    golden_x = "dont_care" if open_values else "free"
    print(f"eqcheck_job: the reference holds {', '.join(open_values) or 'no open value'}, so golden_x is {golden_x}")

    # Write the job
    constants = dict(item.split("=", 1) for item in args.constant)
    lines = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{Path(lib).resolve()}'" for lib in args.lib) + "]",
        "mode: replace",
        f"golden_x: {golden_x}",
        "coarse_cells: true",
        "clock: [" + ", ".join(args.clock) + "]",
        "constants: {" + ", ".join(f"{port}: {value}" for port, value in constants.items()) + "}",
        "hints: ['in/hints']",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        f"budget_wall_s: {args.wall}",
        f"threads: {args.threads}",
    ]
    # Several clocks: crossings and glitches are the sign-off's crossing check, not this one's
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    lines += needs
    (work / "job.yaml").write_text("\n".join(lines) + "\n")
    print(f"eqcheck_job: wrote {work / 'job.yaml'}")


if __name__ == "__main__":
    main()
