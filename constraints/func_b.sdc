# B stepping functional mode constraints

# Read the A stepping's mode
# The B stepping keeps every clock, port budget, exception and setup uncertainty of the A stepping.
if {[info exists ::env(BLOCK_ROOT)]} {
  source [file join $::env(BLOCK_ROOT) constraints func.sdc]
} else {
  source constraints/func.sdc
}

# Hold uncertainty of the extended temperature range
set_clock_uncertainty -hold 0.06 [all_clocks]

# Transition limit
set_max_transition 0.75 [current_design]
