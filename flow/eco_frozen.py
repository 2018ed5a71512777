#!/usr/bin/env python3
"""Write the A2 sign-off's frozen table from the ECO plan's list of exceptions."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--plan", required=True, help="plan.json of the ECO plan")
    parser.add_argument("--except-list", required=True, help="frozen_except.txt of the ECO plan")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.plan) as stream:
        plan = json.load(stream)
    with open(args.except_list) as stream:
        names = [line.strip() for line in stream if line.strip()]
    if not names:
        raise SystemExit("eco_frozen: the plan lists no exception, which a functional change cannot give")

    counts = plan["counts"]
    removed = counts["cells_removed"]
    added_flops = counts["registers_added"]
    moved_flops = counts["registers_moved"]
    lines = [
        "# Masbaton-SEQ A2 frozen table, written by flow/eco_frozen.py from the ECO plan; do not edit",
        "",
        "[frozen]",
        'start = "build/$start/masbaton_seq.def"',
        'keep = ["ports", "clock_tree", "pins", "pin_order", "outline", "placement"]',
        "except = [",
    ]
    lines += [f'  "{name}",' for name in names]
    # The ECO script names each clock leaf that it adds for new flops eco_a2_clock_leaf_<n>
    lines += ['  "eco_a2_clock_leaf_*",']
    lines += [
        "]",
        f'reason = "A2 is a functional ECO on the routed A layout: it removes the {removed} cells whose logic the '
        f'change replaces or leaves without loads, and puts its {added_flops} new flops and {moved_flops} moved '
        'flops on their unit\'s gated clock, on new leaves of that tree where the planned leaf is full or far; '
        'every other A cell, the ports, pins, pin order, outline and the rest '
        'of the clock tree stay"',
        "",
    ]
    with open(args.out, "w") as stream:
        stream.write("\n".join(lines))
    print(f"eco_frozen: {len(names)} exceptions written to {args.out}")


if __name__ == "__main__":
    main()
