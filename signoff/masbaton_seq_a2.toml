# Masbaton-SEQ A2 sign-off configuration: the A stepping of release 1.1, a new implementation from synthesis

include = ["signoff/masbaton_seq_a2.limits.toml", "signoff/masbaton_seq.common.toml", "signoff/power_sources.toml"]
design = "build/eco/design.json"

# The layout judged: a2 (the routed layout after its post-route repair)
[vars]
layout = "a2"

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
