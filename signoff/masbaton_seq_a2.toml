# Masbaton-SEQ A2 sign-off configuration: the A stepping with the swap DMA change

include = ["signoff/masbaton_seq_a2.limits.toml", "signoff/masbaton_seq.common.toml", "signoff/power_sources.toml",
           "signoff/masbaton_seq_a2.frozen.toml"]
design = "build/eco/design.json"

# The layout judged, and the A layout that the change starts from
[vars]
layout = "a2"
start = "repaired"

[files]
synth = "build/eco/synth/masbaton_seq.v"
def = "build/$layout/masbaton_seq.def"
gds = "build/$layout/masbaton_seq.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# ECO share: cells added, removed, resized or moved, over the A layout's cells (fill, decap and tap aside)
[[goal]]
figure = "eco_changed_cells_pct"
value = "100 * (cells_added + cells_removed + cells_resized + cells_moved) / (placed_cells - cells_added + cells_removed)"
max = 4
