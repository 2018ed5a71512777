#!/usr/bin/env python3
# Netlist copy with the cmd_ready flop out of reset

import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks"))
from netlist import Netlist, is_buffer, read_pin_directions  # noqa: E402

source, target, *liberty = sys.argv[1:]
netlist = Netlist(source, read_pin_directions(liberty))

# Walk back from the port through buffers to the flop that drives it
net = netlist.resolve("cmd_ready")
for _ in range(20):
    name, pin = netlist.drivers[net][0]
    if name == "port" or not is_buffer(netlist.cell(name)):
        break
    net = next(iter(netlist.inputs(name).values()))
if name == "port" or "RESET_B" not in netlist.instances[name][1]:
    sys.exit(f"cmd_ready is not driven by a flop with a reset pin in {source}")

# Tie that flop's reset pin inactive in a copy
text = open(source).read()
start = re.search(r"\s" + re.escape("\\" + name if not re.match(r"^[A-Za-z_]\w*$", name) else name) + r"\s*\(", text)
end = text.index(";", start.end())
instance = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", text[start.start():end], count=1)
os.makedirs(os.path.dirname(os.path.abspath(target)), exist_ok=True)
open(target, "w").write(text[:start.start()] + instance + text[end:])
print(f"Copied {source} to {target} with the reset of {name} ({netlist.cell(name)}) tied inactive")
