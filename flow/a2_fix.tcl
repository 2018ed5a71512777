# A2 last fix: detours, setup paths and slews left by the ECO
# The ECO routes every net again, and its repair rounds keep some A nets on the detours that the router
# took round the macro row. This stage takes the routed A2 layout, first takes such chains of the
# change's buffers out of the setup paths below its aim and routes their nets again alone, then, on each
# path that still misses, sizes up or clones the cell that gains most. The ECO's repair may not resize
# A cells, so an A cell is sized only into free sites, and a cell of the change also over other cells of
# the change, which legalization then moves. Only the nets of the cells that changed are routed again.
# The stage then puts repeaters on the wires over the B stepping's slew aim, in rounds that extract the
# routed layout again, so that B2 starts with no slew to mend.

set constraints $::env(RESULTS_DIR)/6_0_a2_fix.sdc
set channel [open $constraints w]
puts $channel "set ::clock_tree_built 1"
puts $channel "source [file join $::env(BLOCK_ROOT) constraints flow.sdc]"
close $channel

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_a2.odb 6_0_a2_fix.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
source [file join $::env(BLOCK_ROOT) flow corner_parasitics.tcl]
set_kit_via_resistance $::env(TECH_LEF)

# The aim leaves 50 ps for what routing the changed nets costs: a trial that stopped at 10 ps on its
# estimates ended at -6 ps once routed
set setup_aim 0.050
set max_resizes 20

set summary {}
proc note {text} {
  puts "a2_fix: $text"
  lappend ::summary $text
}

proc worst_path {args} {
  return [lindex [find_timing_paths -path_delay max -corner slow -sort_by_slack {*}$args] 0]
}

proc report_state {stage} {
  set row [list $stage]
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
      lappend row [format %.3f [get_property $path slack]]
    }
  }
  lappend row [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]
  note [format "%-8s slack slow max %s, slow min %s, fast max %s, fast min %s ns; slew, capacitance and fanout misses %s, %s, %s" {*}$row]
  return $row
}

read_corner_parasitics a2_fix_start
set start_row [report_state start]

# The A cells, from the start layout's list
set a_names [dict create]
set channel [open $::env(A_CELLS) r]
foreach name [split [read $channel] "\n"] {
  if {$name ne ""} {
    dict set a_names $name 1
  }
}
close $channel
proc placement_snapshot {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}
set before [placement_snapshot]
set a_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $a_names [$inst getName]] && ![[$inst getMaster] isFiller]} {
    lappend a_cells $inst
  }
}
if {[llength $a_cells] < 50000} {
  error "a2_fix: only [llength $a_cells] A cells found by the names of $::env(A_CELLS)"
}
note "[llength $a_cells] A cells held"

# Take the fill out, and remember it
set fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# The rows' ends, and the incremental routing of the cells that change
source [file join $::env(BLOCK_ROOT) flow routing_layers.tcl]
global_route -start_incremental
proc row_end {x y} {
  foreach row [$::block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} {
      return [$box xMax]
    }
  }
  return -1
}

# Larger cells of the same function: sg13g2_<function>_<drive>
set families [dict create]
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(sg13g2_.+)_(\d+)$} [$master getName] -> family drive]} {
      dict lappend families $family [list $drive $master]
    }
  }
}
proc larger_masters {master} {
  if {![regexp {^(sg13g2_.+)_(\d+)$} [$master getName] -> family drive]} {
    return {}
  }
  set larger {}
  foreach entry [lsort -integer -index 0 [dict get $::families $family]] {
    lassign $entry other_drive other
    if {$other_drive > $drive && [$other getHeight] == [$master getHeight]} {
      lappend larger $other
    }
  }
  return $larger
}

# Cells by row, fill aside, to find the free sites beside a cell
set row_cells [dict create]
proc index_cell {inst} {
  set box [$inst getBBox]
  dict lappend ::row_cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isFiller] && [$inst isPlaced]} {
    index_cell $inst
  }
}
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
# A cell fits if it stays in its row and overlaps no A cell; the change's cells that it overlaps are
# moved by the legalization that follows
proc fits {inst master} {
  set box [$inst getBBox]
  set left [$box xMin]
  set right [expr {$left + [$master getWidth]}]
  if {$right > [row_end $left [$box yMin]]} {
    return 0
  }
  foreach entry [dict get $::row_cells [$box yMin]] {
    lassign $entry x0 x1 other
    if {$other ne $inst && $x0 < $right && $x1 > $left && [dict exists $::a_names [$other getName]]} {
      return 0
    }
  }
  return 1
}

# The free sites nearest a point that hold a cell of this master, in its row or the rows around it
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_height [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$row_height yMax] - [$row_height yMin]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc free_spot {x y master} {
  global rows_by_y row_cells row_height site_width
  set width [$master getWidth]
  set best ""
  set best_cost 0
  set first_row [lindex [lsort -integer [dict keys $rows_by_y]] 0]
  set y [expr {$first_row + round(double($y - $first_row) / $row_height) * $row_height}]
  for {set offset 0} {$offset <= 80} {incr offset} {
    foreach row_y [lsort -unique [list [expr {$y + $offset * $row_height}] [expr {$y - $offset * $row_height}]]] {
      if {![dict exists $rows_by_y $row_y]} {
        continue
      }
      set taken {}
      if {[dict exists $row_cells $row_y]} {
        set taken [lsort -integer -index 0 [dict get $row_cells $row_y]]
      }
      foreach span [dict get $rows_by_y $row_y] {
        lassign $span row_left row_right
        set left $row_left
        foreach entry [concat $taken [list [list $row_right $row_right ""]]] {
          lassign $entry x0 x1
          if {$x1 <= $left || $x0 < $row_left} {
            continue
          }
          set right [expr {min($x0, $row_right)}]
          if {$right - $left >= $width} {
            set spot [expr {min(max($x, $left), $right - $width)}]
            set spot [expr {$row_left + (($spot - $row_left) / $site_width) * $site_width}]
            if {$spot < $left} {
              incr spot $site_width
            }
            if {$spot + $width <= $right} {
              set cost [expr {abs($spot - $x) + abs($row_y - $y)}]
              if {$best eq "" || $cost < $best_cost} {
                set best [list $spot $row_y]
                set best_cost $cost
              }
            }
          }
          set left [expr {max($left, $x1)}]
          if {$left >= $row_right} {
            break
          }
        }
      }
    }
    if {$best ne "" && $best_cost <= $offset * $row_height} {
      break
    }
  }
  return $best
}
proc place_free {inst x y} {
  set spot [free_spot $x $y [$inst getMaster]]
  if {$spot eq ""} {
    error "a2_fix: no free sites near [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] um for [$inst getName]"
  }
  foreach row [$::block getRows] {
    if {[[$row getBBox] yMin] == [lindex $spot 1]} {
      $inst setOrient [$row getOrient]
      break
    }
  }
  $inst setLocation {*}$spot
  $inst setPlacementStatus PLACED
  index_cell $inst
}

# Cells and terminals of the timer's pins
proc output_term {inst} {
  set outputs {}
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      lappend outputs $term
    }
  }
  return $outputs
}
proc odb_term {pin} {
  set name [get_full_name $pin]
  regexp {^(.*)/([^/]+)$} $name -> cell_name pin_name
  set inst [$::block findInst $cell_name]
  if {$inst eq "NULL"} {
    return "NULL"
  }
  return [$inst findITerm $pin_name]
}
set clone_count 0
proc make_clone {inst master load} {
  global block clone_count
  set name eco_a2_clone_$clone_count
  set clone [odb::dbInst_create $block $master $name]
  foreach term [$inst getITerms] {
    if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
      [$clone findITerm [[$term getMTerm] getName]] connect [$term getNet]
    }
  }
  set net [odb::dbNet_create $block eco_a2_clone_net_$clone_count]
  [$clone findITerm [[[lindex [output_term $inst] 0] getMTerm] getName]] connect $net
  set old_net [$load getNet]
  $load disconnect
  $load connect $net
  $clone setLocation {*}[$inst getLocation]
  $clone setPlacementStatus PLACED
  return [list $clone $net $old_net]
}
proc undo_clone {record load} {
  lassign $record clone net old_net
  $load disconnect
  $load connect $old_net
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $net
}

# Take out the change's buffer chains that go round the macros
# The ECO routed every net again, and where the channels beside the tag table were full the router took
# some A nets far round the macro row. Its repair rounds then buffered those routes along their length, so
# the detour stayed in the netlist: the tag table's outputs 9 and 10 reach their entry registers 100 um
# away over five buffers and 2.9 mm of wire. A chain of the change's buffers and inverter pairs on a path
# below the aim, whose wires are more than three times its ends' distance and 200 um, is taken out, and
# its loads go back onto the net that fed it, which is routed again alone.
proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc driven_net {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return "NULL"
}
proc net_loads {net} {
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} {
      lappend loads $term
    }
  }
  return $loads
}
proc wire_length {net} {
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    return 0
  }
  return [[$net getWire] getLength]
}

# Runs of the change's buffers and inverters on a path, each but the last with one load
proc change_chains {path} {
  set chains {}
  set chain {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set term [odb_term $pin]
    set inst [expr {$term eq "NULL" ? "NULL" : [$term getInst]}]
    if {$inst eq "NULL" || [dict exists $::a_names [$inst getName]]
        || ![regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
      if {[llength $chain]} {
        lappend chains $chain
      }
      set chain {}
      continue
    }
    lappend chain $inst
    set net [driven_net $inst]
    if {$net eq "NULL" || [llength [net_loads $net]] != 1 || [llength [$net getBTerms]]} {
      lappend chains $chain
      set chain {}
    }
  }
  if {[llength $chain]} {
    lappend chains $chain
  }
  return $chains
}

# A chain that detours, as a list of the net that feeds it, its loads and its length, or empty
proc detour_of {chain} {
  set inverters [llength [lsearch -all -regexp [lmap inst $chain {[$inst getMaster] getName}] {_inv_}]]
  if {$inverters % 2} {
    return {}
  }
  set input ""
  foreach term [[lindex $chain 0] getITerms] {
    if {[$term isInputSignal]} {
      set input $term
    }
  }
  set feed [expr {$input eq "" ? "NULL" : [$input getNet]}]
  set tail [driven_net [lindex $chain end]]
  if {$feed eq "NULL" || $tail eq "NULL" || [llength [$tail getBTerms]] || [llength [$feed getBTerms]]} {
    return {}
  }
  set driver ""
  foreach term [$feed getITerms] {
    if {[$term isOutputSignal]} {
      set driver [$term getInst]
    }
  }
  if {$driver eq ""} {
    return {}
  }
  set length 0
  foreach inst $chain {
    incr length [wire_length [driven_net $inst]]
  }
  set span 0
  foreach load [net_loads $tail] {
    set span [expr {max($span, [manhattan [centre_of $driver] [centre_of [$load getInst]]])}]
  }
  if {$length <= 3 * $span + [ord::microns_to_dbu 200]} {
    return {}
  }
  return [list $feed [net_loads $tail] $length $span]
}

proc endpoints_within {margin} {
  return [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 \
                     -endpoint_path_count 1 -slack_max $margin]]
}
note "[endpoints_within $setup_aim] endpoints within $setup_aim ns at the slow corner"

set unwound [dict create]
set fed_nets [dict create]
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1000 -endpoint_path_count 1 \
                -slack_max $setup_aim -sort_by_slack] {
  foreach chain [change_chains $path] {
    if {[dict exists $unwound [[lindex $chain 0] getName]]} {
      continue
    }
    set detour [detour_of $chain]
    if {$detour eq ""} {
      continue
    }
    lassign $detour feed loads length span
    set names [lmap inst $chain {$inst getName}]
    note [format "chain %s to %s taken out: %.0f um of wire between ends %.0f um apart, for %s" \
            [join $names ", "] [join [lmap load $loads {format %s/%s [[$load getInst] getName] [[$load getMTerm] getName]}] ", "] \
            [ord::dbu_to_microns $length] [ord::dbu_to_microns $span] [get_full_name [get_property $path endpoint]]]
    foreach load $loads {
      $load disconnect
      $load connect $feed
    }
    foreach inst $chain {
      set net [driven_net $inst]
      dict set unwound [$inst getName] 1
      odb::dbInst_destroy $inst
      if {$net ne "NULL" && $net ne $feed} {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        odb::dbNet_destroy $net
      }
    }
    dict set fed_nets [$feed getName] $feed
  }
}
if {[dict size $fed_nets]} {
  dict for {name net} $fed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  set_thread_count $::env(NUM_CORES)
  detailed_route -output_drc $reports/6_0_a2_fix_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
    -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -verbose 1
  dict for {name net} $fed_nets {
    note [format "net %s routed again: %.0f um" $name [ord::dbu_to_microns [wire_length $net]]]
  }
  read_corner_parasitics a2_fix_unwound
  report_state unwound
  note "[endpoints_within $setup_aim] endpoints within $setup_aim ns at the slow corner"
  write_db $::env(RESULTS_DIR)/6_0_a2_fix_unwound.odb
  global_route -start_incremental

  # Index the rows again without the cells taken out
  set row_cells [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isFiller] && [$inst isPlaced]} {
      index_cell $inst
    }
  }
}

# Mend the worst path one step at a time, with the step that gains most
# A step either sizes up a cell on the path where the larger cell fits at its own origin, or gives the
# path's next pin to a clone of the cell: a new cell of the same function, of that size or larger,
# beside it and on the same inputs. Trials see a new net without wires, so the gain is checked again
# after routing.
set steps {}
for {set step 0} {$step < $max_resizes} {incr step} {
  set path [worst_path]
  set slack [get_property $path slack]
  if {$slack >= $setup_aim} {
    break
  }
  set endpoint [get_property $path endpoint]
  set best ""
  set best_slack $slack
  set points [get_property $path points]
  for {set index 0} {$index < [llength $points] - 1} {incr index} {
    set pin [get_property [lindex $points $index] pin]
    if {[get_property $pin direction] ne "output" || [llength [get_ports -quiet [get_full_name $pin]]]} {
      continue
    }
    set term [odb_term $pin]
    set load [odb_term [get_property [lindex $points [expr {$index + 1}]] pin]]
    if {$term eq "NULL" || $load eq "NULL"} {
      continue
    }
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [llength [output_term $inst]] != 1} {
      continue
    }
    foreach other [larger_masters $master] {
      if {[fits $inst $other]} {
        $inst swapMaster $other
        set trial [get_property [worst_path -to $endpoint] slack]
        $inst swapMaster $master
        if {$trial > $best_slack} {
          set best [list size $inst $master $other]
          set best_slack $trial
        }
      }
    }
    if {[llength [[$term getNet] getITerms]] > 2} {
      foreach other [concat [list $master] [larger_masters $master]] {
        set record [make_clone $inst $other $load]
        set trial [get_property [worst_path -to $endpoint] slack]
        undo_clone $record $load
        if {$trial > $best_slack} {
          set best [list clone $inst $master $other $load]
          set best_slack $trial
        }
      }
    } elseif {[dict exists $::a_names [$inst getName]]} {
      # A cell whose only load is the path's next pin: a clone of a larger size takes it over
      foreach other [larger_masters $master] {
        set record [make_clone $inst $other $load]
        set trial [get_property [worst_path -to $endpoint] slack]
        undo_clone $record $load
        if {$trial > $best_slack} {
          set best [list clone $inst $master $other $load]
          set best_slack $trial
        }
      }
    }
  }
  if {$best eq ""} {
    note [format "no step mends the path to %s; %.3f ns left" [get_full_name $endpoint] $slack]
    break
  }
  lassign $best kind inst master other load
  if {$kind eq "size"} {
    $inst swapMaster $other
    index_cell $inst
    lappend steps [format "%s sized from %s to %s: %s from %.3f to %.3f ns" [$inst getName] [$master getName] \
                     [$other getName] [get_full_name $endpoint] $slack $best_slack]
  } else {
    set record [make_clone $inst $other $load]
    incr clone_count
    place_free [lindex $record 0] {*}[$inst getLocation]
    note [format "  %s placed at %.2f %.2f um; path slack now %.3f ns" [[lindex $record 0] getName] \
            {*}[lmap v [[lindex $record 0] getLocation] {ord::dbu_to_microns $v}] \
            [get_property [worst_path -to $endpoint] slack]]
    lappend steps [format "%s cloned as %s %s for %s/%s: %s from %.3f to %.3f ns" [$inst getName] \
                     [[lindex $record 0] getName] [$other getName] [[$load getInst] getName] \
                     [[$load getMTerm] getName] [get_full_name $endpoint] $slack $best_slack]
  }
  note [lindex $steps end]
}
global_connect

# Bring every slew under the B stepping's limit
# B2 starts from this layout with a slew limit of 0.75 ns, where A has 1.0, and its ECO repairs the whole
# layout to 0.70 ns as soon as it finds one miss, which in A2's crowded channels does not converge. The
# loads of a net that see more than the aim get one repeater, on free sites at the far end of the route
# where it detours, else halfway between the driver and those loads. The first round aims at 0.72 ns on
# the ECO's wires. Each later round extracts the routed layout again and aims at 0.73 ns, so that the B
# ECO finds no miss on A2's wires: on long internal nets this extraction read within 4 ps of the B
# sign-off (0.800 against 0.803 ns, 0.790 against 0.786 ns), and a later aim of 0.70 ns put 28 repeaters
# into the channels beside the tag table, whose incremental route did not converge in 40 minutes.
# Output ports keep the aim of 0.68 ns, since the sign-off has read up to 0.03 ns more at a port.
proc route_extreme {net from to} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set best ""
  set best_reach -1
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      continue
    }
    set point [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [expr {([$shape yMin] + [$shape yMax]) / 2}]]
    set reach [expr {abs([lindex $point 0] - [lindex $from 0]) + abs([lindex $point 1] - [lindex $from 1]) \
                       + abs([lindex $point 0] - [lindex $to 0]) + abs([lindex $point 1] - [lindex $to 1])}]
    if {$reach > $best_reach} {
      set best $point
      set best_reach $reach
    }
  }
  return $best
}
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Pins over a limit at the slow corner, as the timer lists them
proc slew_violators {limit} {
  set_max_transition $limit [current_design]
  with_output_to_variable text {report_check_types -max_slew -violators -corner slow}
  set_max_transition 1.0 [current_design]
  set names {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

# One repeater for the loads of each net over the aim; returns the number added
proc add_repeaters {aim} {
  global block
  set slew_loads [dict create]
  foreach pin_name [slew_violators $aim] {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set term [odb_term $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
      continue
    }
    dict lappend slew_loads [[$term getNet] getName] $pin_name
  }
  set repeaters 0
  dict for {net_name pin_names} $slew_loads {
    set net [$block findNet $net_name]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      note "no driver cell on $net_name: its [llength $pin_names] loads over $aim ns keep their slew"
      continue
    }
    set from [cell_centre [$driver getInst]]
    set x 0
    set y 0
    foreach pin_name $pin_names {
      lassign [cell_centre [[odb_term [get_pins $pin_name]] getInst]] xl yl
      incr x $xl
      incr y $yl
    }
    set to [list [expr {$x / [llength $pin_names]}] [expr {$y / [llength $pin_names]}]]
    set span [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    set point ""
    if {[$net getWire] ne "NULL" && [[$net getWire] getLength] > 2 * $span + [ord::microns_to_dbu 100]} {
      set point [route_extreme $net $from $to]
    }
    if {$point eq ""} {
      set point [list [expr {([lindex $from 0] + [lindex $to 0]) / 2}] [expr {([lindex $from 1] + [lindex $to 1]) / 2}]]
    }
    set ends [list [$driver getInst]]
    foreach pin_name $pin_names {
      lappend ends [[odb_term [get_pins $pin_name]] getInst]
    }
    set held [lmap inst $ends {$inst isDoNotTouch}]
    foreach inst $ends {
      $inst setDoNotTouch 0
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $pin_names] \
      -location [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]] \
      -buffer_name eco_a2_slew -net_name eco_a2_slew_net
    foreach inst $ends flag $held {
      $inst setDoNotTouch $flag
    }
    set load_term [odb_term [get_pins [lindex $pin_names 0]]]
    foreach term [[$load_term getNet] getITerms] {
      if {[$term isOutputSignal]} {
        set repeater [$term getInst]
      }
    }
    place_free $repeater {*}$point
    incr repeaters
    note [format "repeater %s for %d loads of %s at %.1f %.1f um" [$repeater getName] [llength $pin_names] $net_name \
            [ord::dbu_to_microns [lindex [$repeater getLocation] 0]] [ord::dbu_to_microns [lindex [$repeater getLocation] 1]]]
  }
  note "$repeaters repeaters for loads over $aim ns"
  return $repeaters
}

# Output ports over the aim get a buffer of their own on free sites halfway between their driver and
# their pin: the sign-off read 0.7525 ns at a port that this session put under 0.72 ns. The port's net
# keeps its name, which is the port's, and the driver and any other loads move to a new net.
set port_buffers 0
proc add_port_buffers {aim} {
  global block port_buffers
  set added 0
  foreach port_name [slew_violators $aim] {
    set port [get_ports -quiet $port_name]
    if {$port eq "" || [get_property $port direction] ne "output"} {
      continue
    }
    set bterm [$block findBTerm [get_full_name $port]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} {
        set driver $term
      }
    }
    if {$driver eq ""} {
      continue
    }
    set box [$bterm getBBox]
    lassign [cell_centre [$driver getInst]] x_driver y_driver
    set x [expr {($x_driver + ([$box xMin] + [$box xMax]) / 2) / 2}]
    set y [expr {($y_driver + ([$box yMin] + [$box yMax]) / 2) / 2}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco_a2_port_buffer_$port_buffers]
    set in_net [odb::dbNet_create $block eco_a2_port_net_$port_buffers]
    foreach term [$net getITerms] {
      $term disconnect
      $term connect $in_net
    }
    [$buffer findITerm A] connect $in_net
    [$buffer findITerm X] connect $net
    place_free $buffer $x $y
    incr port_buffers
    incr added
    note [format "buffer %s for port %s at %.1f %.1f um" [$buffer getName] [get_full_name $port] \
            {*}[lmap v [$buffer getLocation] {ord::dbu_to_microns $v}]]
  }
  note "$added buffers for output ports over $aim ns"
  return $added
}

# Legalize the change's cells around the A cells, which keep their places
proc legalize_change {} {
  global a_cells row_cells
  set locked {}
  foreach inst $a_cells {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  # Legalization may have moved cells of the change: index the rows again for the next round
  set row_cells [dict create]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isFiller] && [$inst isPlaced]} {
      index_cell $inst
    }
  }
}

# The cells added, resized or moved since a snapshot; no A cell may have moved
proc changed_since {snapshot} {
  global block a_names
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    set name [$inst getName]
    set entry [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    if {[dict exists $snapshot $name] && [dict get $snapshot $name] eq $entry} {
      continue
    }
    if {[dict exists $a_names $name] && [dict exists $::before $name]} {
      lassign [dict get $::before $name] master_name x y
      if {[lrange $entry 1 2] ne [list $x $y]} {
        error "a2_fix: A cell $name moved"
      }
    }
    lappend changed $inst
  }
  return $changed
}

# Route again the nets of the cells that changed since a snapshot
proc route_changed {snapshot label} {
  global block reports
  set nets [dict create]
  set changed [changed_since $snapshot]
  foreach inst $changed {
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  note "$label: [llength $changed] cells added, resized or moved, [dict size $nets] nets to route"
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  if {[dict size $nets]} {
    set_thread_count $::env(NUM_CORES)
    detailed_route -output_drc $reports/6_0_a2_fix_drc.rpt \
      -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
      -top_routing_layer $::env(MAX_ROUTING_LAYER) \
      -verbose 1
  }
}

# First round, on the ECO's extracted wires and the estimates of the cells sized above
add_repeaters 0.72
add_port_buffers 0.68
legalize_change
report_state sized
route_changed $before "round 1"
write_db $::env(RESULTS_DIR)/6_0_a2_fix_round_1.odb

# Later rounds, on the routed and extracted layout
set slew_aim 0.73
set port_aim 0.68
set max_rounds [expr {[info exists ::env(A2_FIX_ROUNDS)] ? $::env(A2_FIX_ROUNDS) : 4}]
for {set round 2} {$round <= $max_rounds} {incr round} {
  read_corner_parasitics a2_fix_round_$round
  set loads [llength [slew_violators $slew_aim]]
  if {$loads == 0} {
    note "round $round: no pin over $slew_aim ns at the slow corner"
    break
  }
  note "round $round: $loads pins over $slew_aim ns at the slow corner"
  set round_start [placement_snapshot]
  global_route -start_incremental
  set added [expr {[add_repeaters $slew_aim] + [add_port_buffers $port_aim]}]
  if {$added == 0} {
    global_route -end_incremental
    note "round $round: no cell can be added for the pins left"
    break
  }
  legalize_change
  route_changed $round_start "round $round"
  write_db $::env(RESULTS_DIR)/6_0_a2_fix_round_$round.odb
}

# Put the fill back where no cell of the change stands
set new_boxes [dict create]
set row_height [[[ord::get_db] findMaster [lindex [dict values $fill] 0 0]] getHeight]
set changed [changed_since $before]
note "[llength $changed] cells added, resized or moved in all"
foreach inst $changed {
  set box [$inst getBBox]
  for {set bottom [$box yMin]} {$bottom < [$box yMax]} {incr bottom $row_height} {
    dict lappend new_boxes $bottom [list [$box xMin] [$box xMax]]
  }
}
set restored 0
dict for {name entry} $fill {
  lassign $entry master_name x y orient
  set master [[ord::get_db] findMaster $master_name]
  set x_max [expr {$x + [$master getWidth]}]
  set clear 1
  if {[dict exists $new_boxes $y]} {
    foreach box [dict get $new_boxes $y] {
      lassign $box left right
      if {$x < $right && $x_max > $left} {
        set clear 0
        break
      }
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
note "[dict size $fill] fill cells, $restored put back"
filler_placement -prefix A2_FIX_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose
set antennas [check_antennas -report_file $reports/6_0_a2_fix_antennas.log]
note "$antennas antenna violations"
if {$antennas > 0} {
  error "a2_fix: $antennas antenna violations after routing the resized cells' nets"
}

read_corner_parasitics a2_fix
set end_row [report_state end]
note "[endpoints_within $setup_aim] endpoints within $setup_aim ns at the slow corner"
set_max_transition 0.75 [current_design]
note "[sta::max_slew_violation_count] pins over the B stepping's slew limit of 0.75 ns"
set_max_transition 1.0 [current_design]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_0_a2_fix_checks.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
  > $reports/6_0_a2_fix_setup.rpt

set channel [open $reports/6_0_a2_fix.rpt w]
puts $channel "A2 last fix: cells sized up in place"
foreach line $summary {
  puts $channel "  $line"
}
close $channel

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $constraints $::env(RESULTS_DIR)/6_1_fill.sdc
