# B stepping ECO on the routed A layout

# Read the A layout under the B constraints
# The written A constraints carry the A uncertainty, so the session reads the B stepping's own files.
set constraints $::env(RESULTS_DIR)/6_0_b.sdc
set channel [open $constraints w]
puts $channel "set ::clock_tree_built 1"
puts $channel "source [file join $::env(BLOCK_ROOT) constraints flow_b.sdc]"
close $channel

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_a.odb 6_0_b.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Set the B stepping's slew limit and the repair's aim under it
# Slew read after routing comes out up to 0.01 ns above the repair's estimate, so the repair aims lower.
set slew_limit 0.75
set slew_aim [expr {[info exists ::env(B_ECO_SLEW_AIM)] ? $::env(B_ECO_SLEW_AIM) : 0.70}]
set hold_margin [expr {[info exists ::env(B_ECO_HOLD_MARGIN)] ? $::env(B_ECO_HOLD_MARGIN) : 0.02}]

# Extract with the technology LEF's via resistance, as the sign-off does
source [file join $::env(BLOCK_ROOT) flow corner_parasitics.tcl]
set_kit_via_resistance $::env(TECH_LEF)

# Sort a pin into the class of its miss
proc miss_class {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set pin_base [get_property $pin lib_pin_name]
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} {
    return sram_input
  }
  if {$pin_base in {SCD SCE}} {
    return scan
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne ""} {
    if {[llength [get_ports -quiet -of_objects $net]]} {
      return port
    }
    set db_net [$::block findNet [get_full_name $net]]
    if {$db_net ne "NULL"} {
      set box [$db_net getTermBBox]
      if {[$box getDX] + [$box getDY] > 2000 * [ord::microns_to_dbu 0.1]} {
        return long_net
      }
    }
  }
  return logic
}

# List the slew misses and the failing hold ends by class
proc report_misses {stage limit} {
  set report $::reports/6_0_b_${stage}_misses.rpt
  set channel [open $report w]

  set_max_transition $limit [current_design]
  set slew_classes [dict create]
  foreach corner {slow fast} {
    with_output_to_variable text [list report_check_types -max_slew -violators -corner $corner]
    foreach line [split $text "\n"] {
      if {[regexp {^\s*(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin bound slew slack]} {
        set class [miss_class $pin]
        dict incr slew_classes "$corner $class"
        puts $channel [format "slew %-5s %-11s %-70s %.3f ns over %.3f" $corner $class $pin $slew $bound]
      }
    }
  }

  set hold_classes [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 \
                    -group_path_count 100000 -endpoint_path_count 1] {
      set end [get_full_name [get_property $path endpoint]]
      set start [get_full_name [get_property $path startpoint]]
      set class [miss_class $end]
      if {$class in {logic long_net} && [llength [get_ports -quiet $start]]} {
        set class port
      }
      dict incr hold_classes "$corner $class"
      puts $channel [format "hold %-5s %-11s %-70s %.3f ns from %s" $corner $class $end \
                       [get_property $path slack] $start]
    }
  }
  close $channel

  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
      puts [format "b_eco: %s, %s corner, worst %s slack %.3f ns" $stage $corner $side [get_property $path slack]]
    }
  }
  foreach {kind classes} [list slew $slew_classes hold $hold_classes] {
    if {![dict size $classes]} {
      puts "b_eco: $stage, no $kind misses"
    }
    dict for {key count} $classes {
      puts "b_eco: $stage, $kind misses, $key: $count"
    }
  }
  puts "b_eco: $stage, misses listed in $report"
  return [expr {[tcl::mathop::+ 0 {*}[dict values $slew_classes]] + [tcl::mathop::+ 0 {*}[dict values $hold_classes]]}]
}

# Put a repeater halfway along each wire that still misses the slew aim
# Repair does not cut a routed net for length, and the drivers of these nets are A cells that keep their
# size, so the far load of each such net gets a buffer of its own between the driver and itself.
proc split_long_wires {aim limit} {
  set_max_transition $aim [current_design]
  with_output_to_variable text [list report_check_types -max_slew -violators -corner slow]
  set_max_transition $limit [current_design]

  set count 0
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set driver [lindex [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
    if {$driver eq ""} {
      continue
    }
    set from [[$::block findInst [get_full_name [get_cells -of_objects $driver]]] getLocation]
    set to [[$::block findInst [get_full_name [get_cells -of_objects $pin]]] getLocation]
    set x [ord::dbu_to_microns [expr {([lindex $from 0] + [lindex $to 0]) / 2}]]
    set y [ord::dbu_to_microns [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    # Free the two cells for the insertion alone, since neither changes
    set ends [lmap end [list $driver $pin] {$::block findInst [get_full_name [get_cells -of_objects $end]]}]
    set held [lmap inst $ends {$inst isDoNotTouch}]
    foreach inst $ends {
      $inst setDoNotTouch 0
    }
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin -location [list $x $y] \
      -buffer_name b_eco_repeater -net_name b_eco_repeater_net
    foreach inst $ends flag $held {
      $inst setDoNotTouch $flag
    }
    incr count
  }
  puts "b_eco: $count repeaters on long wires"
}

# List every cell's master and place
proc placement_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Time the A layout under the B constraints
read_corner_parasitics a
set misses [report_misses a $slew_limit]
set a_cells [placement_snapshot $block]

# Repair in rounds on the extracted wires
# A round buffers, places the new cells between the A cells, routes the touched nets and extracts
# again. The repair estimates the wires that it adds, so a second round takes what routing made worse.
for {set round 1} {$round <= 3 && $misses > 0} {incr round} {
  puts "b_eco: round $round, $misses misses"

  # Keep every cell as it is
  # The ECO adds buffers and delay cells only, so that no A cell is resized, moved or removed.
  set round_cells [placement_snapshot $block]
  set kept {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && [dict exists $a_cells [$inst getName]]} {
      lappend kept [$inst getName]
    }
  }
  set_dont_touch [get_cells $kept]

  # Take the fill out, and remember it
  set fill [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      dict set fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  global_route -start_incremental

  # Repair slew with buffers
  set slew_margin [expr {100.0 * (1.0 - $slew_aim / $slew_limit)}]
  repair_design -slew_margin $slew_margin
  split_long_wires $slew_aim $slew_limit
  write_db $::env(RESULTS_DIR)/6_0_b_${round}_slew.odb

  # Repair hold with delay cells
  # Only ends under the margin are padded, so that every new cell answers a miss or a near miss.
  repair_timing -hold -hold_margin $hold_margin -hold_missed_only -setup_margin 0.05 -skip_cell_moves -skip_placing_again
  write_db $::env(RESULTS_DIR)/6_0_b_${round}_hold.odb

  # Put back any start cell that the repair's own legalization shifted to make room for its buffers
  set shifted 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_cells $name]} {
      continue
    }
    lassign [dict get $round_cells $name] master_name x y orient
    if {[$inst getMaster] eq [[ord::get_db] findMaster $master_name]
        && [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr shifted
    }
  }
  puts "b_eco: round $round, $shifted cells shifted by the repair put back"

  # Place the new cells alone
  # A cell that an earlier round added and this round resized is placed again too, since it may now
  # overlap its neighbour; every other cell of the round's start keeps its place.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_cells $name]
        && [lindex [dict get $round_cells $name] 0] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  unset_dont_touch [get_cells $kept]
  check_placement -verbose

  # Collect the cells of this round and their nets
  set touched [dict create]
  set kinds [dict create]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $round_cells $name]
        && [dict get $round_cells $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    incr count
    dict incr kinds [[$inst getMaster] getName]
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "b_eco: round $round, $count cells added or resized, [dict size $touched] nets to reroute"
  dict for {master number} $kinds {
    puts "b_eco:   $number x $master"
  }

  # Put back the fill that the new cells leave free
  # Fill keeps its name and place wherever no new cell overlaps it, and only the gaps beside new cells
  # get new fill.
  # A cell of an earlier round that this round resized and legalization moved counts as new here
  set new_boxes {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $round_cells $name]
        || [dict get $round_cells $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
      set box [$inst getBBox]
      lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set restored 0
  dict for {name entry} $fill {
    lassign $entry master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set x_max [expr {$x + [$master getWidth]}]
    set y_max [expr {$y + [$master getHeight]}]
    set clear 1
    foreach box $new_boxes {
      lassign $box left bottom right top
      if {$x < $right && $x_max > $left && $y < $top && $y_max > $bottom} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
    }
  }
  puts "b_eco: round $round, [dict size $fill] fill cells, $restored put back"
  filler_placement -prefix B_FILL_${round}_ $::env(FILL_CELLS)
  global_connect
  check_placement -verbose

  # Remove the wires of the touched nets
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # Route the touched nets
  global_route -end_incremental
  detailed_route -output_drc $reports/6_0_b_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1

  # Check antennas and repair them
  for {set antenna_round 1} {$antenna_round <= 3} {incr antenna_round} {
    set violations [check_antennas -report_file $reports/6_0_b_antennas.log]
    puts "b_eco: round $round, antenna round $antenna_round, $violations violations"
    if {$violations == 0} {
      break
    }
    repair_antennas sg13g2_antennanp -ratio_margin 30
    detailed_placement
    detailed_route -output_drc $reports/6_0_b_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -verbose 1
  }
  write_db $::env(RESULTS_DIR)/6_0_b_${round}_routed.odb

  # Time the round's layout
  read_corner_parasitics b_$round
  set misses [report_misses b_$round $slew_limit]
}

# Count what the ECO changed in the A layout
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {![dict exists $a_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $a_cells $name] master x y orient
  if {$master ne [[$inst getMaster] getName]} {
    incr resized
    puts "b_eco:   $name resized from $master to [[$inst getMaster] getName]"
  }
  if {[list $x $y $orient] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "b_eco:   $name moved from $x $y"
  }
}
puts "b_eco: $added cells added, $resized A cells resized, $moved moved, $misses misses left"

# Write the layout for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $constraints $::env(RESULTS_DIR)/6_1_fill.sdc
