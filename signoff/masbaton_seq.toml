# Masbaton-SEQ A stepping sign-off configuration

include = ["signoff/masbaton_seq.limits.toml", "signoff/masbaton_seq.common.toml", "signoff/power_sources.toml"]
design = "design.json"

# The layout judged: repaired (the routed layout after its post-route repair), or placed for the checks of every landing
[vars]
layout = "repaired"

[files]
synth = "build/synth/masbaton_seq.v"
def = "build/$layout/masbaton_seq.def"
gds = "build/$layout/masbaton_seq.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
