# Post-route repair of slew and hold on the routed layout

# Read the routed layout
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_routed.odb 6_0_routed.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# Set the SDC's slew limit and the target under it
set slew_limit 1.0
set slew_target [expr {[info exists ::env(REPAIR_SLEW_TARGET)] ? $::env(REPAIR_SLEW_TARGET) : 0.75}]

# Read the corner parasitics
# SPEF files named in REPAIR_SPEF_SLOW and REPAIR_SPEF_FAST are read in place of the first extraction.
# REPAIR_KIT_VIAS gives the cut layers the technology LEF's resistance first, as the sign-off extracts them.
source [file join [file dirname [info script]] corner_parasitics.tcl]
if {[info exists ::env(REPAIR_KIT_VIAS)] && $::env(REPAIR_KIT_VIAS)} {
  set_kit_via_resistance $::env(TECH_LEF)
}
set routed_spef [expr {[info exists ::env(REPAIR_SPEF_SLOW)] ? [list $::env(REPAIR_SPEF_SLOW) $::env(REPAIR_SPEF_FAST)] : {}}]

# Report slack, hold margin, delay cells and slew
proc report_repair_timing {stage slew_limit slew_target} {
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
      puts [format "repair: %s, %s corner, worst %s slack %.3f ns" $stage $corner $side [get_property $path slack]]
    }
    set short [find_timing_paths -path_delay min -corner $corner -slack_max 0.1 \
      -group_path_count 100000 -endpoint_path_count 1]
    puts "repair: $stage, $corner corner, [llength $short] endpoints with hold slack under 0.1 ns"
  }

  set delay_cells [llength [get_cells -quiet -filter "ref_name =~ sg13g2_dlygate*" *]]
  puts "repair: $stage, $delay_cells delay cells"

  report_check_types -max_slew -corner slow
  set_max_transition $slew_target [current_design]
  puts "repair: $stage, [sta::max_slew_violation_count] pins over $slew_target ns"
  report_check_types -max_slew -violators
  set_max_transition $slew_limit [current_design]
}

# List every cell's master and place
proc placement_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $cells
}

# Time the routed layout
read_corner_parasitics routed {*}$routed_spef
report_repair_timing routed $slew_limit $slew_target

# Keep the size of cells on short paths
# An upsized driver shortens its paths, and the SRAM data inputs sit near their hold limit. Every cell
# on a path within 0.1 ns of the flow's hold margin is marked dont_touch, so slew there is mended by a
# buffer.
set hold_guard [expr {$::env(HOLD_SLACK_MARGIN) + 0.1}]
set held [dict create]
foreach corner {slow fast} {
  foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $hold_guard \
                  -group_path_count 100000 -endpoint_path_count 10] {
    foreach point [get_property $path points] {
      set cell [get_full_name [get_cells -quiet -of_objects [get_property $point pin]]]
      if {$cell ne ""} {
        dict set held $cell 1
      }
    }
  }
}
puts "repair: [dict size $held] cells on paths with hold slack under $hold_guard ns keep their size"
set_dont_touch [dict keys $held]

# Repair slew
# Resizing keeps each cell's footprint, so that a delay cell from hold repair is never swapped for a
# buffer. The repair estimates the wires that it adds, and after routing their slew read up to
# 0.01 ns higher, so it aims 0.03 ns under the target.
remove_fillers
global_route -start_incremental
set before [placement_snapshot $block]
set slew_margin [expr {100.0 * (1.0 - ($slew_target - 0.03) / $slew_limit)}]
repair_design -slew_margin $slew_margin -match_cell_footprint

# Repair setup on the extracted wires, where REPAIR_SETUP_MARGIN asks for it, with the cells on short
# paths still keeping their size
if {[info exists ::env(REPAIR_SETUP_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(REPAIR_SETUP_MARGIN)
}
unset_dont_touch [dict keys $held]

# Repair hold on the extracted wires
# The flow's hold margin is judged on wires estimated before detailed routing, and the SRAM data
# inputs come out of routing with 0 to 30 ps of it left at the fast corner. Delay cells are added
# here, on the extracted parasitics, until every endpoint has the margin again at both corners.
set hold_margin [expr {[info exists ::env(REPAIR_HOLD_MARGIN)] ? $::env(REPAIR_HOLD_MARGIN) : 0.05}]
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.1

# Legalize the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Collect the nets of every new, resized or moved cell
set after [placement_snapshot $block]
set changed {}
dict for {name cell} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $cell} {
    lappend changed $name
  }
}
set touched [dict create]
foreach name $changed {
  foreach term [[$block findInst $name] getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "repair: [llength $changed] cells new, resized or moved; [dict size $touched] nets to reroute"
foreach name $changed {
  set inst [$block findInst $name]
  puts "repair:   $name [[$inst getMaster] getName] at [$inst getLocation]"
}

# Fill the rows again
filler_placement $::env(FILL_CELLS)
global_connect

# Remove the wires of the touched nets
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Route the touched nets
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/6_0_repair_drc.rpt \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# Check antennas and repair them
for {set round 1} {$round <= 3} {incr round} {
  set violations [check_antennas -report_file $::env(REPORTS_DIR)/6_0_repair_antennas.log]
  puts "repair: antenna round $round, $violations violations"
  if {$violations == 0} {
    break
  }
  repair_antennas sg13g2_antennanp -ratio_margin 30
  detailed_placement
  detailed_route -output_drc $::env(REPORTS_DIR)/6_0_repair_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
}

# Time the repaired layout
read_corner_parasitics repaired
report_repair_timing repaired $slew_limit $slew_target

# Write the layout for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/6_0_routed.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
