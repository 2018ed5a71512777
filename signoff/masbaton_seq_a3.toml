# Masbaton-SEQ A3 sign-off configuration: the A stepping of release 2.0, a new implementation from synthesis

include = ["signoff/masbaton_seq_a3.limits.toml", "signoff/masbaton_seq.common.toml", "signoff/power_sources.toml"]
design = "build/r20/design.json"

# The layout judged: a3 (the routed layout after its post-route repair)
[vars]
layout = "a3"

[files]
synth = "build/r20/synth/masbaton_seq.v"
def = "build/$layout/masbaton_seq.def"
gds = "build/$layout/masbaton_seq.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
