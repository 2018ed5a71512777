# Masbaton-SEQ B3 sign-off configuration: the B stepping's timing ECO on the A3 layout

include = ["signoff/masbaton_seq_b3.limits.toml", "signoff/masbaton_seq.common.toml", "signoff/power_sources.toml"]
design = "build/r20/design.json"

# The layout judged, and the A3 layout that the ECO starts from
[vars]
layout = "b3"
start = "a3"

[files]
synth = "build/r20/synth/masbaton_seq.v"
def = "build/$layout/masbaton_seq.def"
gds = "build/$layout/masbaton_seq.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

# Frozen against the A3 stepping
[frozen]
start = "build/$start/masbaton_seq.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "the B3 stepping is the B stepping's timing ECO on the routed A3 layout: the RTL, ports, pins, outline, clock tree and the place of every A3 cell and macro stay, and the ECO only adds buffers and delay cells in free sites"

# ECO share: cells added, removed, resized or moved, over the A3 layout's cells (fill, decap and tap aside)
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4
