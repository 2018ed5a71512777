# Masbaton-SEQ B stepping sign-off configuration

include = ["signoff/masbaton_seq_b.limits.toml", "signoff/masbaton_seq.common.toml", "signoff/power_sources.toml"]
design = "design.json"

# The layout judged, and the A layout that the ECO starts from
[vars]
layout = "b"
start = "repaired"

[files]
synth = "build/synth/masbaton_seq.v"
def = "build/$layout/masbaton_seq.def"
gds = "build/$layout/masbaton_seq.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func_b.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift_b.sdc"]

# Frozen against the A stepping
[frozen]
start = "build/$start/masbaton_seq.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline", "placement"]
reason = "the B stepping is a timing ECO on the routed A layout: the RTL, ports, pins, outline, clock tree and the place of every A cell and macro stay, and the ECO only adds buffers and delay cells in free sites"

# ECO share: cells added, removed, resized or moved, over the A layout's cells (fill, decap and tap aside)
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4
