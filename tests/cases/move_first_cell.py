#!/usr/bin/env python3
"""Write a copy of a DEF with its first placed standard cell moved one site east: a bad input for
the same-layout check."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
inside = False
moved = False
with open(source, encoding="ascii", errors="replace") as read, open(target, "w", encoding="ascii") as write:
    for line in read:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            inside = False
        if inside and not moved:
            match = re.search(r"\+ PLACED \( (\d+) (\d+) \)", line)
            if match:
                x = int(match.group(1)) + 480
                line = line[:match.start()] + f"+ PLACED ( {x} {match.group(2)} )" + line[match.end():]
                moved = True
        write.write(line)
if not moved:
    sys.exit(f"{source}: no placed cell found")
print(f"{target}: first placed cell moved 480 database units east")
