# Timing session of one mode

source [file join [file dirname [info script]] view_common.tcl]

set top $::env(VIEW_TOP)
set out $::env(VIEW_DIR)
set corners $::env(VIEW_CORNERS)

# Read the corners' libraries and the routed layout
read_corner_libraries $corners
read_db $::env(VIEW_DB)

# Read the parasitics ahead of the constraints
# The port budgets refer to the register nearest each clock's mean arrival, which is chosen while the
# constraints are read, so the tree must be timed on its extracted wires by then.
foreach corner $corners {
  read_spef -corner $corner [corner_spef $corner]
}

# Read the mode on the built tree
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
puts "views: $top, [file tail $::env(VIEW_SDC)] at [join $corners {, }]"
