#!/usr/bin/env python3
# Netlist copy with one scan link cut

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from netlist import Netlist, read_pin_directions  # noqa: E402
from scan_check import trace  # noqa: E402

source, target, chain, *liberty = sys.argv[1:]
netlist = Netlist(source, read_pin_directions(liberty))
flops = trace(netlist, int(chain), set(), {})[0]
if len(flops) < 3:
    sys.exit(f"chain {chain} of {source} has {len(flops)} flops, too few to cut in the middle")
victim = flops[len(flops) // 2]

# Tie the scan input of the middle flop low, so that the link from its neighbour is gone
text = open(source).read()
name = victim if re.match(r"^[A-Za-z_]\w*$", victim) else "\\" + victim
start = re.search(r"\s" + re.escape(name) + r"\s*\(", text)
end = text.index(";", start.end())
instance = re.sub(r"\.SCD\([^)]*\)", ".SCD(1'b0)", text[start.start():end], count=1)
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write(text[:start.start()] + instance + text[end:])
print(f"Copied {source} to {target} with the scan input of {victim}, flop {len(flops) // 2 + 1} of "
      f"{len(flops)} in chain {chain}, tied low")
