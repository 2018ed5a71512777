#!/usr/bin/env python3
"""Compare a judged DEF with its start DEF byte for byte.

Stands in for the sign-off's frozen check where an ECO stepping changed nothing, since that check
refuses a start layout whose content equals the judged one. Equal files keep every item that a
[frozen] table can name: ports, pins, pin order, outline, logic, clock tree and placement. Unequal
files fail here, and are then for the sign-off's own frozen check to judge.
"""
import argparse
import hashlib
import sys


def sections(path):
    """Lines of each DEF section, by the section's first word."""
    found = {}
    current = "HEADER"
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "ROWS", "TRACKS", "VIAS",
                            "GCELLGRID", "NONDEFAULTRULES", "REGIONS", "GROUPS") and len(words) >= 2:
                current = words[0]
            found.setdefault(current, []).append(line)
            if words[0] == "END" and len(words) > 1 and words[1] == current:
                current = "HEADER"
    return found


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start", help="the start DEF")
    parser.add_argument("judged", help="the DEF of the stepping judged")
    args = parser.parse_args()

    start_sum = digest(args.start)
    judged_sum = digest(args.judged)
    print(f"same layout: {args.start} sha256 {start_sum}")
    print(f"same layout: {args.judged} sha256 {judged_sum}")
    if start_sum == judged_sum:
        print("PASS same layout: the two DEFs are equal byte for byte, so every frozen item is unchanged")
        print("1 passed, 0 failed")
        return 0

    start_sections = sections(args.start)
    judged_sections = sections(args.judged)
    for name in sorted(set(start_sections) | set(judged_sections)):
        before = start_sections.get(name, [])
        after = judged_sections.get(name, [])
        if before != after:
            changed = sum(1 for old, new in zip(before, after) if old != new) + abs(len(before) - len(after))
            print(f"same layout: section {name} differs in {changed} lines")
    print("FAIL same layout: the DEFs differ; the sign-off's frozen check judges them")
    print("0 passed, 1 failed")
    return 1


if __name__ == "__main__":
    sys.exit(main())
