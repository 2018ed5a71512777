# A2 functional ECO on the routed A layout

# Read the A layout under the A constraints
# The flow's written copy of the constraints fixes each port's reference pin, so the session reads the
# source file, which picks them again from this layout's tree.
set constraints $::env(RESULTS_DIR)/6_0_a2.sdc
set channel [open $constraints w]
puts $channel "set ::clock_tree_built 1"
puts $channel "source [file join $::env(BLOCK_ROOT) constraints flow.sdc]"
close $channel

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_a.odb 6_0_a2.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set plan_file $::env(ECO_PLAN)
set summary {}

# Extract with the technology LEF's via resistance, as the sign-off does
source [file join $::env(BLOCK_ROOT) flow corner_parasitics.tcl]
set_kit_via_resistance $::env(TECH_LEF)

# Print a line for the ECO report
proc note {text} {
  puts "a2_eco: $text"
  lappend ::summary $text
}

# Report slack and electrical misses
set timing_rows {}
proc report_stage {stage} {
  set names {}
  foreach name [dict keys $::touched_nets] {
    if {[$::block findNet $name] ne "NULL"} {
      lappend names $name
    }
  }
  set nets [get_nets -quiet $names]
  set row [list $stage]
  set eco_row {}
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
      set slack [get_property $path slack]
      lappend row [format %.3f $slack]
      puts [format "a2_eco: %s, %s corner, worst %s slack %.3f ns" $stage $corner $side $slack]
      set path ""
      if {[llength $nets]} {
        set path [lindex [find_timing_paths -through $nets -path_delay $side -corner $corner -sort_by_slack] 0]
      }
      if {$path eq ""} {
        lappend eco_row -
      } else {
        set slack [get_property $path slack]
        lappend eco_row [format %.3f $slack]
        puts [format "a2_eco: %s, %s corner, worst %s slack through the changed nets %.3f ns" $stage $corner \
                $side $slack]
      }
    }
  }
  set misses [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] \
                [sta::max_fanout_violation_count]]
  puts "a2_eco: $stage, slew, capacitance and fanout misses: [join $misses {, }]"
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/6_0_a2_${stage}_checks.rpt
  report_checks -path_delay max -corner slow -slack_max 0.0 -group_path_count 5 -format full_clock_expanded \
    > $::reports/6_0_a2_${stage}_setup.rpt
  lappend ::timing_rows [concat $row $eco_row $misses]
}

# List every cell's master and place
proc placement_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Time the A layout
set touched_nets [dict create]
read_corner_parasitics a
report_stage a
set a_cells [placement_snapshot $block]

# Take the fill out, and remember it
set fill [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isFiller]} {
    dict set fill [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# Route every signal net again, or, with A2_FULL_ROUTE set to 0, the changed nets alone
# Incremental routing of the change does not converge in the channel west of the tag table, where the A
# routes fill the tracks. Routing everything again clears it, at the price of some A nets' detours.
# The global router takes the A flow's layers and adjustments in either mode: without them it packs the
# lower layers beyond what detailed routing can fill.
set full_route [expr {[info exists ::env(A2_FULL_ROUTE)] ? $::env(A2_FULL_ROUTE) : 1}]
source [file join $::env(BLOCK_ROOT) flow routing_layers.tcl]
if {!$full_route} {
  global_route -start_incremental
}

# Free the A layout's dont_touch cells and nets
set held_cells {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend held_cells [$inst getName]
    $inst setDoNotTouch 0
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    lappend held_nets [$net getName]
    $net setDoNotTouch 0
  }
}

# Plan names
# The plan gives the names of the netlist, plain or as escaped Verilog identifiers. The database holds
# the brackets of flat names escaped and those of port bits plain, so a name is looked up in both forms,
# and new names get escaped brackets as the A names have.
proc plain_name {name} {
  if {[string index $name 0] eq "\\"} {
    set name [string trimright [string range $name 1 end]]
  }
  return [string map {\\\[ \[ \\\] \]} $name]
}

proc escaped_name {name} {
  return [string map {\[ \\\[ \] \\\]} [plain_name $name]]
}

proc find_object {kind name} {
  set found {}
  foreach form [list [plain_name $name] [escaped_name $name]] {
    set object [$::block find$kind $form]
    if {$object ne "NULL" && $object ni $found} {
      lappend found $object
    }
  }
  if {[llength $found] > 1} {
    error "a2_eco: [dict get {Inst cell Net net} $kind] name $name fits [llength $found] objects"
  }
  return [expr {[llength $found] ? [lindex $found 0] : "NULL"}]
}

proc require_object {kind name command} {
  set object [find_object $kind $name]
  if {$object eq "NULL"} {
    error "a2_eco: $command: no [dict get {Inst cell Net net} $kind] $name"
  }
  return $object
}

# Record what the plan changes
set counts [dict create]
set touched_cells [dict create]
set added_cells [dict create]
set removed_cells {}
set reconnected {}

proc touch_net {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] 1
  }
}

proc signal_term {inst pin command} {
  set term [$inst findITerm $pin]
  if {$term eq "NULL"} {
    error "a2_eco: $command: [[$inst getMaster] getName] [$inst getName] has no pin $pin"
  }
  if {[$term getSigType] in {POWER GROUND}} {
    error "a2_eco: $command: [$inst getName]/$pin is a supply pin, which global_connect joins"
  }
  return $term
}

# Plan commands
proc eco_add_net {name} {
  if {[find_object Net $name] ne "NULL"} {
    error "a2_eco: eco_add_net: net $name is there already"
  }
  set net [odb::dbNet_create $::block [escaped_name $name]]
  if {$net eq "NULL" || [find_object Net $name] ne $net} {
    error "a2_eco: eco_add_net: net $name was not made"
  }
  touch_net $net
  dict incr ::counts eco_add_net
}

# New logic is named eco_a2_*, and a new register keeps its RTL name, which the equivalence checks pair
proc eco_add_cell {name master_name x y} {
  if {![string match eco_a2_* [plain_name $name]] && ![string match sg13g2_sdf* $master_name]} {
    error "a2_eco: eco_add_cell: new cell $name is neither named eco_a2_* nor a scan flop"
  }
  if {[find_object Inst $name] ne "NULL"} {
    error "a2_eco: eco_add_cell: cell $name is there already"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "a2_eco: eco_add_cell: no master $master_name for $name"
  }
  if {![string is double -strict $x] || ![string is double -strict $y]} {
    error "a2_eco: eco_add_cell: place of $name is not in microns: $x $y"
  }
  set inst [odb::dbInst_create $::block $master [escaped_name $name]]
  if {$inst eq "NULL" || [find_object Inst $name] ne $inst} {
    error "a2_eco: eco_add_cell: cell $name was not made"
  }

  # Place the cell at its suggested corner, kept inside the core
  set core [$::block getCoreArea]
  set x_dbu [expr {min(max([ord::microns_to_dbu $x], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y_dbu [expr {min(max([ord::microns_to_dbu $y], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $inst setLocation $x_dbu $y_dbu
  $inst setPlacementStatus PLACED
  dict set ::added_cells [$inst getName] [list $master_name $x_dbu $y_dbu]
  dict incr ::counts eco_add_cell
}

proc eco_connect {cell pin net_name} {
  set inst [require_object Inst $cell eco_connect]
  set net [require_object Net $net_name eco_connect]
  set term [signal_term $inst $pin eco_connect]
  set old [$term getNet]
  if {$old eq $net} {
    dict incr ::counts eco_connect
    return
  }
  if {$old ne "NULL"} {
    touch_net $old
    $term disconnect
  }
  $term connect $net
  if {[$term getNet] ne $net} {
    error "a2_eco: eco_connect: [$inst getName]/$pin did not join [$net getName]"
  }
  touch_net $net
  dict set ::touched_cells [$inst getName] 1
  set where "[plain_name [$inst getName]]/$pin"
  if {$old ne "NULL"} {
    lappend ::reconnected "$where from [plain_name [$old getName]] to [plain_name [$net getName]]"
  } elseif {![dict exists $::added_cells [$inst getName]]} {
    lappend ::reconnected "$where to [plain_name [$net getName]]"
  }
  dict incr ::counts eco_connect
}

proc eco_disconnect {cell pin} {
  set inst [require_object Inst $cell eco_disconnect]
  set term [signal_term $inst $pin eco_disconnect]
  set old [$term getNet]
  if {$old eq "NULL"} {
    error "a2_eco: eco_disconnect: [$inst getName]/$pin is not connected"
  }
  touch_net $old
  $term disconnect
  if {[$term getNet] ne "NULL"} {
    error "a2_eco: eco_disconnect: [$inst getName]/$pin is still on [$old getName]"
  }
  dict set ::touched_cells [$inst getName] 1
  lappend ::reconnected "[plain_name [$inst getName]]/$pin from [plain_name [$old getName]] to nothing"
  dict incr ::counts eco_disconnect
}

proc eco_remove_cell {cell} {
  set inst [require_object Inst $cell eco_remove_cell]
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  foreach term [$inst getITerms] {
    touch_net [$term getNet]
  }
  odb::dbInst_destroy $inst
  if {[find_object Inst $cell] ne "NULL"} {
    error "a2_eco: eco_remove_cell: cell $name is still there"
  }
  if {[dict exists $::added_cells $name]} {
    dict unset ::added_cells $name
  } else {
    lappend ::removed_cells "[plain_name $name] $master_name"
  }
  dict unset ::touched_cells $name
  dict incr ::counts eco_remove_cell
}

# Carry out the plan
# Every line of the plan must be one of the five commands, so the commands run are counted against the
# plan's lines, and a line of anything else stops the run.
set channel [open $plan_file r]
set plan_lines 0
foreach line [split [read $channel] "\n"] {
  if {[string trim $line] ne "" && ![string match #* [string trim $line]]} {
    incr plan_lines
  }
}
close $channel
source $plan_file
set commands [tcl::mathop::+ 0 {*}[dict values $counts]]
if {$commands != $plan_lines} {
  error "a2_eco: $plan_file has $plan_lines command lines, of which $commands were ECO commands"
}
note "plan $plan_file, $commands commands"
foreach command {eco_add_net eco_add_cell eco_connect eco_disconnect eco_remove_cell} {
  note [format "  %-16s %d" $command [expr {[dict exists $counts $command] ? [dict get $counts $command] : 0}]]
}

# Check the nets that the plan changed
# A net left without pins is removed. A net with loads must have exactly one driver, a port or an
# output, and a net that drives nothing is reported.
set emptied {}
foreach name [dict keys $touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset touched_nets $name
    continue
  }
  set drivers 0
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      incr drivers
    } elseif {[$term isInputSignal]} {
      incr loads
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers + $loads == 0} {
    lappend emptied $name
    odb::dbNet_destroy $net
    dict unset touched_nets $name
  } elseif {$loads > 0 && $drivers == 0} {
    error "a2_eco: net $name has $loads loads and no driver after the plan"
  } elseif {$drivers > 1} {
    error "a2_eco: net $name has $drivers drivers after the plan"
  } elseif {$loads == 0} {
    note "net $name drives nothing after the plan"
  }
}
note "[llength $emptied] nets left without pins removed"

# Check the inputs of changed cells
foreach name [concat [dict keys $added_cells] [dict keys $touched_cells]] {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term isInputSignal] && [$term getNet] eq "NULL"} {
      error "a2_eco: input $name/[[$term getMTerm] getName] is open after the plan"
    }
  }
}

# Tie the new cells to the supplies
global_connect
foreach name [dict keys $added_cells] {
  foreach term [[$block findInst $name] getITerms] {
    if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
      error "a2_eco: supply pin $name/[[$term getMTerm] getName] is open after global_connect"
    }
  }
}

# Legalize all but the kept cells
# Keeping the change's cells out of the channels between the macros by placement blockages was tried:
# repair then put its buffers at the channels' mouths, where routing no longer converged.
proc place_others {kept} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $kept [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Move the new cells to the median of what they join
# The plan suggests for each new cell the centroid of the cells around it. The swap DMA lies both south
# and north of the row of the store banks and the tag table, so such a centroid often falls on the
# macros, and legalization then put about half of the new cells north of the row and half south, with
# nets that cross the row through channels that the A routes already fill. Each new cell moves instead
# to the median of its nets' other pins, three times over so that new cells follow one another, which
# puts it on the side of the row where most of its connections are. Clock and scan nets and nets of
# more than 50 pins do not count.
proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}
for {set pass 0} {$pass < 3} {incr pass} {
  set places {}
  dict for {name entry} $added_cells {
    set inst [$block findInst $name]
    set xs {}
    set ys {}
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"
          || [[$term getMTerm] getName] in {SCD SCE}} {
        continue
      }
      set terms [$net getITerms]
      set ports [$net getBTerms]
      if {[llength $terms] + [llength $ports] > 50} {
        continue
      }
      set x 0
      set y 0
      set count 0
      foreach other $terms {
        if {[$other getInst] eq $inst} {
          continue
        }
        lassign [cell_centre [$other getInst]] xo yo
        incr x $xo
        incr y $yo
        incr count
      }
      foreach port $ports {
        set box [$port getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
      if {$count} {
        lappend xs [expr {$x / $count}]
        lappend ys [expr {$y / $count}]
      }
    }
    if {[llength $xs]} {
      lappend places $inst [median $xs] [median $ys]
    }
  }
  set core [$block getCoreArea]
  foreach {inst x y} $places {
    set master [$inst getMaster]
    set x [expr {min(max($x - [$master getWidth] / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max($y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
  }
}
note "new cells moved to the median of their nets' other pins"

# Place the new cells between the A cells
place_others $a_cells
set moved 0
set moves {}
dict for {name entry} $added_cells {
  lassign $entry master_name x y
  lassign [[$block findInst $name] getLocation] x_placed y_placed
  if {$x_placed != $x || $y_placed != $y} {
    incr moved
    set distance [ord::dbu_to_microns [expr {abs($x_placed - $x) + abs($y_placed - $y)}]]
    lappend moves [format "%s from %.2f %.2f to %.2f %.2f, %.2f um" [plain_name $name] [ord::dbu_to_microns $x] \
                     [ord::dbu_to_microns $y] [ord::dbu_to_microns $x_placed] [ord::dbu_to_microns $y_placed] $distance]
  }
}
note "$moved of [dict size $added_cells] new cells moved by legalization"

# Give the new flops clock leaves near them
# The plan hangs each new flop on a clock leaf of its unit's gated tree. A leaf keeps a new flop while it
# stays within the Liberty's fanout limit of 8 and lies within 60 um of the flop. The other new flops of a
# tree are gathered in groups of up to eight that lie within 150 um of the group's first flop, and each
# group gets a leaf of its own: an inverter like its siblings, on the branch of the same tree whose driver
# is nearest the group and has room under the fanout limit. Its clock arrival then matches its siblings',
# where a distant leaf gave the flops 0.7 ns of clock slew.
set leaf_limit 8
set leaf_reach [ord::microns_to_dbu 60]
set group_reach [ord::microns_to_dbu 150]
proc term_direction {term} {
  return [[$term getMTerm] getIoType]
}
proc sink_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[term_direction $term] eq "INPUT"} {
      incr count
    }
  }
  return $count
}
proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[term_direction $term] eq "OUTPUT"} {
      return $term
    }
  }
  return ""
}
proc term_location {term} {
  set box [[$term getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}
proc signal_pins {master} {
  set pins {}
  foreach direction {INPUT OUTPUT} {
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq $direction} {
        lappend pins [$mterm getName]
      }
    }
  }
  return $pins
}

# Gather the new flops that their planned leaf cannot keep
set gathered [dict create]
set kept_on_leaf 0
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set origin [term_location $driver]
  set old_sinks 0
  set new_sinks {}
  foreach term [$net getITerms] {
    if {[term_direction $term] ne "INPUT"} {
      continue
    }
    if {[dict exists $added_cells [[$term getInst] getName]]} {
      lappend new_sinks [list [distance [term_location $term] $origin] $term]
    } else {
      incr old_sinks
    }
  }
  set room [expr {$leaf_limit - $old_sinks}]
  foreach entry [lsort -integer -index 0 $new_sinks] {
    lassign $entry reach term
    if {$room > 0 && $reach <= $leaf_reach} {
      incr room -1
      incr kept_on_leaf
    } else {
      dict lappend gathered $root $term
    }
  }
}

# Branches of each tree that drive its leaves, with their room
set branches [dict create]
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(.*)$} [$net getName] -> root]} {
    continue
  }
  set driver [net_driver $net]
  if {$driver eq ""} {
    continue
  }
  set input [lindex [signal_pins [[$driver getInst] getMaster]] 0]
  set branch [[[$driver getInst] findITerm $input] getNet]
  if {$branch eq "NULL" || [dict exists $branches $root [$branch getName]]} {
    continue
  }
  set branch_driver [net_driver $branch]
  if {$branch_driver eq ""} {
    continue
  }
  dict set branches $root [$branch getName] [list [expr {$leaf_limit - [sink_count $branch]}] \
    [term_location $branch_driver] [[[$driver getInst] getMaster] getName] [$net getName]]
}

# Group the gathered flops and give each group a leaf
set leaf_count 0
set clock_leaves {}
foreach root [lsort [dict keys $gathered]] {
  set left [lsort -command {apply {{a b} {
    lassign [term_location $a] xa ya
    lassign [term_location $b] xb yb
    expr {$xa != $xb ? ($xa < $xb ? -1 : 1) : ($ya < $yb ? -1 : ($ya > $yb ? 1 : 0))}
  }}} [dict get $gathered $root]]
  while {[llength $left]} {
    set seed [lindex $left 0]
    set origin [term_location $seed]
    set near {}
    foreach term [lrange $left 1 end] {
      set reach [distance [term_location $term] $origin]
      if {$reach <= $group_reach} {
        lappend near [list $reach $term]
      }
    }
    set group [list $seed]
    foreach entry [lrange [lsort -integer -index 0 $near] 0 [expr {$leaf_limit - 2}]] {
      lappend group [lindex $entry 1]
    }
    set rest {}
    foreach term $left {
      if {$term ni $group} {
        lappend rest $term
      }
    }
    set left $rest
    set x 0
    set y 0
    foreach term $group {
      lassign [term_location $term] xt yt
      incr x $xt
      incr y $yt
    }
    set centre [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]

    # The nearest branch of the tree with room
    set best ""
    set best_reach 0
    if {[dict exists $branches $root]} {
      dict for {name entry} [dict get $branches $root] {
        lassign $entry room place
        if {$room > 0 && ($best eq "" || [distance $place $centre] < $best_reach)} {
          set best $name
          set best_reach [distance $place $centre]
        }
      }
    }
    if {$best eq ""} {
      error "a2_eco: no branch of the clock tree $root has room for a new leaf"
    }
    lassign [dict get $branches $root $best] room place master_name sibling
    dict set branches $root $best [list [expr {$room - 1}] $place $master_name $sibling]

    # The leaf: an inverter or buffer as its siblings', on that branch
    set master [[ord::get_db] findMaster $master_name]
    lassign [signal_pins $master] input output
    set name eco_a2_clock_leaf_$leaf_count
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block eco_a2_clock_leaf_net_$leaf_count]
    $net setSigType CLOCK
    set sibling_net [$block findNet $sibling]
    if {[$sibling_net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule [$sibling_net getNonDefaultRule]
    }
    [$inst findITerm $input] connect [$block findNet $best]
    [$inst findITerm $output] connect $net
    set half_width [expr {[$master getWidth] / 2}]
    $inst setLocation [expr {[lindex $centre 0] - $half_width}] [lindex $centre 1]
    $inst setPlacementStatus PLACED
    dict set added_cells $name [list $master_name {*}[$inst getLocation]]
    touch_net [$block findNet $best]
    touch_net $net
    foreach term $group {
      touch_net [$term getNet]
      $term disconnect
      $term connect $net
    }
    lappend clock_leaves [format "%s on %s, %d flops, %.0f um from the branch's driver" $name $best \
                            [llength $group] [ord::dbu_to_microns $best_reach]]
    incr leaf_count
  }
}
note "$kept_on_leaf new flops kept on their planned leaf, $leaf_count new clock leaves for the rest"
global_connect
place_others $a_cells
report_stage plan

# Hold every A cell and every net that the plan left alone
# The repair may then buffer and size only the changed logic, and no A cell or unchanged net moves.
set frozen_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $a_cells [$inst getName]]} {
    $inst setDoNotTouch 1
    lappend frozen_cells $inst
  }
}
set frozen_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
    $net setDoNotTouch 1
    lappend frozen_nets $net
  }
}

# Repair slew, capacitance and fanout on the changed nets
# The slew aim is the A repair's 0.75 ns under the 1.0 ns limit, because slew read after routing comes
# out higher than the repair's estimate of the new wires.
set slew_limit 1.0
set slew_aim 0.75
repair_design -slew_margin [expr {100.0 * (1.0 - $slew_aim / $slew_limit)}] -cap_margin $::env(CAP_MARGIN)

# Repair setup, then hold, on the changed paths
repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
  -skip_cell_moves -skip_placing_again
repair_timing -hold -hold_margin 0.05 -hold_missed_only -setup_margin 0.05 -skip_cell_moves -skip_placing_again

# Put back any A cell that the repair's own legalization shifted to make room for its buffers
set restored 0
foreach inst $frozen_cells {
  lassign [dict get $a_cells [$inst getName]] master_name x y orient
  if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
  }
}
note "$restored A cells shifted by the repair's legalization put back"

foreach inst $frozen_cells {
  $inst setDoNotTouch 0
}
foreach net $frozen_nets {
  $net setDoNotTouch 0
}

# Place the repair's and the plan's cells in free sites around the A cells
place_others $a_cells
global_connect
report_stage repaired
write_db $::env(RESULTS_DIR)/6_0_a2_placed.odb

# Collect the nets of every new, resized or moved cell
set added_masters [dict create]
set repair_masters [dict create]
set resized {}
set changed_a_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {[dict exists $a_cells $name]} {
    if {[dict get $a_cells $name] eq [list $master_name {*}[$inst getLocation] [$inst getOrient]]} {
      continue
    }
    lappend changed_a_cells $name
  } elseif {[dict exists $added_cells $name]} {
    set planned [lindex [dict get $added_cells $name] 0]
    dict incr added_masters $planned
    if {$master_name ne $planned} {
      lappend resized "[plain_name $name] from $planned to $master_name"
    }
  } else {
    dict incr repair_masters $master_name
  }
  foreach term [$inst getITerms] {
    touch_net [$term getNet]
  }
}
if {[llength $changed_a_cells]} {
  error "a2_eco: [llength $changed_a_cells] A cells moved or resized, such as [lindex $changed_a_cells 0]"
}

# Remove the wires of the touched nets, or of every signal net
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || (!$full_route && ![dict exists $touched_nets [$net getName]])} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
note "$rerouted nets to route"

# Count a router report's violations
proc drc_count {report} {
  set count 0
  set channel [open $report r]
  while {[gets $channel line] >= 0} {
    if {[regexp -nocase {^\s*violation type} $line]} {
      incr count
    }
  }
  close $channel
  return $count
}

# Route in detail, and count the violations left
# A pin with no access point (DRT-1231) can stop the route on a net the ECO did not touch. The wires of
# the nets named in the error are then removed as well, and the route runs once more.
proc route_in_detail {report} {
  set_thread_count $::env(NUM_CORES)
  set command [list detailed_route -output_drc $report \
                 -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
                 -top_routing_layer $::env(MAX_ROUTING_LAYER) \
                 -verbose 1]
  if {[catch $command message options]} {
    if {![string match *DRT-1231* $message]} {
      return -options $options $message
    }
    set nets [dict create]
    foreach word [regexp -all -inline {[^\s,;:'"()]+} $message] {
      set net [find_object Net $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> cell pin]} {
        set inst [find_object Inst $cell]
        if {$inst ne "NULL" && [$inst findITerm $pin] ne "NULL"} {
          set net [[$inst findITerm $pin] getNet]
        }
      }
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
    if {![dict size $nets]} {
      return -options $options $message
    }
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "a2_eco: DRT-1231 on [dict size $nets] nets, their wires removed, routing again"
    {*}$command
  }
  return [drc_count $report]
}

# Route every signal net from scratch, and repair on the global routes first
# Repair on the global routes sees the detours that the router takes where the channels are full, as
# the A flow's repair after its global route does, with the A cells kept as they are.
proc route_everything {stage} {
  global block frozen_cells a_cells slew_aim slew_limit reports
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -congestion_iterations 30 -congestion_report_iter_step 5 -verbose \
    -congestion_report_file $reports/6_0_a2_${stage}_congestion.rpt
  estimate_parasitics -global_routing
  report_stage ${stage}_global_routes
  global_route -start_incremental
  foreach inst $frozen_cells {
    $inst setDoNotTouch 1
  }
  repair_design -slew_margin [expr {100.0 * (1.0 - $slew_aim / $slew_limit)}] -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_cell_moves -skip_placing_again
  repair_timing -hold -hold_margin 0.05 -hold_missed_only -setup_margin 0.05 -skip_cell_moves -skip_placing_again
  foreach inst $frozen_cells {
    lassign [dict get $a_cells [$inst getName]] master_name x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
    $inst setDoNotTouch 0
  }
  place_others $a_cells
  global_connect
  global_route -end_incremental

  # Protect gates near the antenna ratio, as the A flow does after its global route
  set before_diodes [placement_snapshot $block]
  repair_antennas sg13g2_antennanp -ratio_margin 30
  place_others $before_diodes
}

# Route the touched nets, or every net
if {$full_route} {
  route_everything first
} else {
  global_route -end_incremental
}
set violations [route_in_detail $reports/6_0_a2_drc.rpt]
note "$violations DRC violations after detailed routing"

# Check antennas and repair them
for {set round 1} {$round <= 3} {incr round} {
  set antennas [check_antennas -report_file $reports/6_0_a2_antennas.log]
  note "antenna round $round, $antennas violations"
  if {$antennas == 0} {
    break
  }
  set before_diodes [placement_snapshot $block]
  repair_antennas sg13g2_antennanp -ratio_margin 30
  place_others $before_diodes
  set violations [route_in_detail $reports/6_0_a2_drc.rpt]
  note "$violations DRC violations after antenna repair"
}

# Put a repeater at the far end of each detour
# Where the channels between the macros are full, the router takes some nets round a macro, up to ten
# times their span, and their slew misses. Repair buffers a net along its straight tree, so its pieces
# detour again. A repeater at the point of the route farthest from the net's driver and missing load
# splits such a net where it turns instead. Nets of up to four pins whose route is more than twice the
# distance between those two ends and 100 um are split so.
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
    set reach [expr {[distance $point $from] + [distance $point $to]}]
    if {$reach > $best_reach} {
      set best $point
      set best_reach $reach
    }
  }
  return [list $best $best_reach]
}

proc split_detours {aim limit} {
  set_max_transition $aim [current_design]
  with_output_to_variable text [list report_check_types -max_slew -violators -corner slow]
  set_max_transition $limit [current_design]
  set count 0
  set done {}
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    set sta_net [get_nets -of_objects $pin]
    set driver [lindex [get_pins -quiet -of_objects $sta_net -filter "direction == output"] 0]
    if {$driver eq "" || [get_full_name $sta_net] in $done} {
      continue
    }
    set load_inst [$::block findInst [get_full_name [get_cells -of_objects $pin]]]
    set driver_inst [$::block findInst [get_full_name [get_cells -of_objects $driver]]]
    if {$load_inst eq "NULL" || $driver_inst eq "NULL"} {
      continue
    }
    set pin_term [$load_inst findITerm [lindex [split $pin_name /] end]]
    if {$pin_term eq "NULL"} {
      continue
    }
    set net [$pin_term getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 4} {
      continue
    }
    set from [cell_centre $driver_inst]
    set to [cell_centre $load_inst]
    set span [distance $from $to]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set length [$wire getLength]
    if {$length <= 2 * $span + [ord::microns_to_dbu 100]} {
      continue
    }
    lassign [route_extreme $net $from $to] point reach
    if {$point eq ""} {
      continue
    }
    lappend done [get_full_name $sta_net]
    set held [list [$driver_inst isDoNotTouch] [$load_inst isDoNotTouch]]
    $driver_inst setDoNotTouch 0
    $load_inst setDoNotTouch 0
    insert_buffer -buffer_cell sg13g2_buf_4 -load_pins $pin \
      -location [list [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]]] \
      -buffer_name eco_a2_detour -net_name eco_a2_detour_net
    $driver_inst setDoNotTouch [lindex $held 0]
    $load_inst setDoNotTouch [lindex $held 1]
    note [format "repeater for %s at %.1f %.1f um: route %.0f um between ends %.0f um apart" $pin_name \
            [ord::dbu_to_microns [lindex $point 0]] [ord::dbu_to_microns [lindex $point 1]] \
            [ord::dbu_to_microns $length] [ord::dbu_to_microns $span]]
    incr count
  }
  return $count
}

# Repair again on the extracted wires, as the A layout's post-route repair does
# The repair before routing works on estimates, and the change's long wires read slower once routed.
set routed_rounds [expr {[info exists ::env(A2_ROUTED_ROUNDS)] ? $::env(A2_ROUTED_ROUNDS) : 5}]
for {set round 1} {$round <= $routed_rounds} {incr round} {
  read_corner_parasitics a2_routed_$round
  report_stage routed_$round
  set slack_ok 1
  foreach corner {slow fast} {
    foreach side {max min} {
      set path [lindex [find_timing_paths -path_delay $side -corner $corner -sort_by_slack] 0]
      if {[get_property $path slack] < 0.0} {
        set slack_ok 0
      }
    }
  }
  if {$slack_ok && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0} {
    break
  }

  global_route -start_incremental
  set before_repair [placement_snapshot $block]
  foreach inst $frozen_cells {
    if {[$inst getName] ne "" && [$block findInst [$inst getName]] eq $inst} {
      $inst setDoNotTouch 1
    }
  }
  set frozen_nets {}
  note "routed repair round $round: [split_detours $slew_aim $slew_limit] repeaters at the far end of detours"
  repair_design -slew_margin [expr {100.0 * (1.0 - $slew_aim / $slew_limit)}] -cap_margin $::env(CAP_MARGIN)
  repair_timing -setup -setup_margin 0.05 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal \
    -skip_cell_moves -skip_placing_again
  repair_timing -hold -hold_margin 0.05 -hold_missed_only -setup_margin 0.05 -skip_cell_moves -skip_placing_again

  # Put back A cells that the repair's legalization shifted, and place the rest around them
  set restored 0
  foreach inst $frozen_cells {
    lassign [dict get $a_cells [$inst getName]] master_name x y orient
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
      $inst setOrient $orient
      $inst setLocation $x $y
      incr restored
    }
    $inst setDoNotTouch 0
  }
  foreach net $frozen_nets {
    $net setDoNotTouch 0
  }
  note "routed repair round $round: $restored A cells put back"
  place_others $a_cells
  global_connect

  # Route the nets of every cell that the round added, resized or moved
  # Routing every net again in each round was tried: each new route took other A nets round the macros,
  # so that slack and slew wandered from round to round instead of converging.
  set rerouted 0
  dict for {name entry} [placement_snapshot $block] {
    if {[dict exists $before_repair $name] && [dict get $before_repair $name] eq $entry} {
      continue
    }
    foreach term [[$block findInst $name] getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        touch_net $net
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
      }
    }
  }
  global_route -end_incremental
  set violations [route_in_detail $reports/6_0_a2_drc.rpt]
  note "routed repair round $round: $rerouted pins' nets routed again, $violations DRC violations"
  set antennas [check_antennas -report_file $reports/6_0_a2_antennas.log]
  if {$antennas > 0} {
    set before_diodes [placement_snapshot $block]
    repair_antennas sg13g2_antennanp -ratio_margin 30
    place_others $before_diodes
    set violations [route_in_detail $reports/6_0_a2_drc.rpt]
    note "routed repair round $round: $antennas antenna violations repaired, $violations DRC violations"
  }
}

# Put the fill back
# Fill keeps its name and place wherever no new cell overlaps it, and only the gaps beside new and
# removed cells get new fill. The new cells are listed by the rows that they cover, so that each fill
# cell, one row high, is compared only with those in its own row.
set row_height [[[ord::get_db] findMaster [lindex [dict values $fill] 0 0]] getHeight]
set new_boxes [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $a_cells [$inst getName]]} {
    set box [$inst getBBox]
    for {set bottom [$box yMin]} {$bottom < [$box yMax]} {incr bottom $row_height} {
      dict lappend new_boxes $bottom [list [$box xMin] [$box xMax]]
    }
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
filler_placement -prefix A2_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# Time the ECO layout
read_corner_parasitics a2
report_stage a2

# Restore the A layout's dont_touch
foreach name $held_cells {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    $inst setDoNotTouch 1
  }
}
foreach name $held_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    $net setDoNotTouch 1
  }
}

# Write the ECO report
proc write_section {channel title entries} {
  puts $channel "\n$title"
  if {![llength $entries]} {
    puts $channel "  none"
  }
  foreach entry $entries {
    puts $channel "  $entry"
  }
}

set report $reports/6_0_a2_eco.rpt
set channel [open $report w]
puts $channel "A2 ECO of $plan_file"
write_section $channel "Run" $summary
write_section $channel "Cells added by the plan and as clock leaves" [lmap {master_name number} $added_masters {
  format "%4d %s" $number $master_name
}]
write_section $channel "Cells added by the repair" [lmap {master_name number} $repair_masters {
  format "%4d %s" $number $master_name
}]
write_section $channel "New cells resized by the repair" $resized
write_section $channel "A cells removed" $removed_cells
write_section $channel "Pins reconnected" $reconnected
write_section $channel "New cells moved by legalization" $moves
write_section $channel "New clock leaves" $clock_leaves

set layout "%-9s [string repeat { %9s} 4] [string repeat { %12s} 4] %6s %6s %6s"
set columns {stage "slow max" "slow min" "fast max" "fast min" "ECO slow max" "ECO slow min" "ECO fast max"
  "ECO fast min" slew cap fanout}
write_section $channel \
  "Worst slack in ns, on all paths and on those through the changed nets, and electrical misses" \
  [lmap row [concat [list $columns] $timing_rows] {format $layout {*}$row}]

set checks [open $reports/6_0_a2_a2_checks.rpt r]
write_section $channel "Electrical misses left" [split [string trim [read $checks]] "\n"]
close $checks
close $channel

puts "a2_eco: report in $report"
dict for {master_name number} $added_masters {
  puts "a2_eco:   plan added $number x $master_name"
}
dict for {master_name number} $repair_masters {
  puts "a2_eco:   repair added $number x $master_name"
}
puts "a2_eco: [llength $removed_cells] A cells removed, [llength $reconnected] pins reconnected"

# Write the layout for the final report
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $constraints $::env(RESULTS_DIR)/6_1_fill.sdc
