# Global routing layers and wire resistance, release 2.0

source [file join [file dirname [info script]] routing_layers.tcl]

# Give the vias the technology LEF's resistance before the repair after global routing estimates
# its wires, as the sign-off extracts them
source [file join [file dirname [info script]] corner_parasitics.tcl]
set_kit_via_resistance $::env(TECH_LEF)
