# Clock tree balance, SRAM branches and repair, release 2.0

source [file join [file dirname [info script]] clock_queries_a3.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]

set block [ord::get_db_block]
set ::clock_delay_buffer sg13g2_buf_1
set ::clock_inserted 0

# Balancing adds buf_1 cells one at a time, each about this much at the slow corner
set ::clock_step 0.10

# Groups are delayed to this much short of the latest group of their clock. It is spent from the
# 0.3 ns of skew allowed and saves a balancing buffer in most chains.
set ::clock_balance_slack 0.08

# Estimate with the technology LEF's via resistance
set_kit_via_resistance $::env(TECH_LEF)

# Move each SRAM branch behind its gate, so that the gates carry their final loads while the
# groups are balanced
foreach entry $::sram_clock_pins {
  lassign $entry sram pin gate_name buffer_name
  set input [[$block findInst $buffer_name] findITerm A]
  $input disconnect
  $input connect [[[$block findInst $gate_name] findITerm GCLK] getNet]
}

# Split every clock net that the tree builder left with more than eight loads, the library's fanout
# limit, into groups of neighbouring loads behind a buffer each. The builder roots a tree on a trunk's
# last buffer and may hang all its leaf buffers on it.
set ::clock_fanout_limit 8
set ::clock_split_cell sg13g2_buf_8
set clock_nets [lmap net [$block getNets] { expr { [$net getSigType] == "CLOCK" ? $net : [continue] } }]
foreach net $clock_nets {
  set loads [lmap iterm [$net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
  set count [llength $loads]
  if { $count <= $::clock_fanout_limit } {
    continue
  }
  set groups [expr { ($count + $::clock_fanout_limit - 1) / $::clock_fanout_limit }]
  if { $groups > $::clock_fanout_limit } {
    error "Clock tree: [$net getName] has $count loads, too many to split in one level"
  }
  set size [expr { ($count + $groups - 1) / $groups }]
  set sorted [lmap entry [lsort -real -index 1 [lmap iterm $loads { list $iterm [lindex [pin_location $iterm] 0] }]] {
    lindex $entry 0
  }]
  for { set first 0 } { $first < $count } { incr first $size } {
    set part [lrange $sorted $first [expr { $first + $size - 1 }]]
    incr ::clock_inserted
    set name clock_split_$::clock_inserted
    insert_buffer -load_pins [lmap iterm $part { pin_name $iterm }] -buffer_cell $::clock_split_cell \
      -location [pins_centre $part] -buffer_name $name -net_name ${name}_net
  }
  puts "Clock tree: [$net getName] split from $count loads into $groups groups"
}
estimate_parasitics -placement

# Find the roots of flop groups: a gate or group buffer whose net reaches flops alone
set roots {}
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] } {
    set output [$inst findITerm GCLK]
  } elseif { [lsearch -exact $::clock_groups [$inst getName]] >= 0 } {
    set output [$inst findITerm X]
  } else {
    continue
  }
  set sinks [lsearch -all -inline -not -exact [lmap iterm [clock_sinks [$output getNet]] {
    expr { [is_macro [$iterm getInst]] ? "" : $iterm } }] ""]
  if { [llength $sinks] == 0 || [lsearch -exact [lmap iterm $sinks { is_clock_gate [$iterm getInst] }] 1] >= 0 } {
    continue
  }
  lappend roots [list [clock_port [$output getNet]] $inst $output $sinks]
}

# Report each group as the tree builder left it
array set latest {}
foreach root $roots {
  lassign $root port inst output sinks
  set arrivals [lmap iterm $sinks { list [pin_name $iterm] [arrival $iterm] }]
  lassign [spread $arrivals] least mean most
  puts [format "Clock tree: group %-58s %-8s %4d pins at %.3f %.3f %.3f ns, root at %.3f ns" [$inst getName] $port \
    [llength $sinks] $least $mean $most [arrival [root_input $inst]]]
  if { ![info exists latest($port)] || $mean > $latest($port) } {
    set latest($port) $mean
  }
}

# Delay the groups with buffers to the latest one of their clock, less the slack above, top down: a
# gate or group buffer gets the delay that all groups below it still lack, ahead of its clock input,
# so that the ungated groups, the units and their finer gates meet at one latency with few buffers
set nodes {}
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] || [lsearch -exact $::clock_groups [$inst getName]] >= 0 } {
    set ancestors {}
    for { set parent [clock_parent $inst] } { $parent != "" } { set parent [clock_parent $parent] } {
      lappend ancestors $parent
    }
    lappend nodes [list [llength $ancestors] $inst $ancestors]
  }
}
foreach node [lsort -integer -index 0 $nodes] {
  lassign $node depth inst ancestors
  dict set groups_below [$inst getName] {}
}
foreach root $roots {
  lassign $root port inst output sinks
  dict lappend groups_below [$inst getName] $sinks
  for { set parent [clock_parent $inst] } { $parent != "" } { set parent [clock_parent $parent] } {
    dict lappend groups_below [$parent getName] $sinks
  }
}

# Where a gate's SRAMs lead its flops by less than the aim, part of the delay goes behind the gate,
# ahead of the flops' tree alone, so that the SRAMs keep their lead
set ::clock_lead 0.30
set branches_of [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry sram pin gate_name
  dict lappend branches_of $gate_name [[$block findInst $sram] findITerm $pin]
}
proc delay_after_gate { gate groups srams aim } {
  set flop_mean [mean_arrival [gate_flops $gate]]
  set sram_latest [latest_mean [lmap sram $srams { list $sram }]]
  set short [expr { min($aim - [latest_mean $groups], $::clock_lead - ($flop_mean - $sram_latest)) }]
  set count [expr { int(floor($short / $::clock_step + 0.5)) }]
  if { $count <= 0 } {
    return 0
  }
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if { [$iterm isInputSignal] && ![string match *_branch [[$iterm getInst] getName]] } {
      lappend loads [pin_name $iterm]
    }
  }
  for { set index 0 } { $index < $count } { incr index } {
    incr ::clock_inserted
    set name clock_balance_$::clock_inserted
    set buffer [insert_buffer -load_pins $loads -buffer_cell $::clock_delay_buffer -location [inst_centre $gate] \
      -buffer_name $name -net_name ${name}_net]
    if { [catch { $buffer getName } buffer_name] } {
      set buffer_name [get_full_name $buffer]
    }
    set loads [list $buffer_name/A]
  }
  estimate_parasitics -placement
  return $count
}
foreach node [lsort -integer -index 0 $nodes] {
  lassign $node depth inst ancestors
  set groups [dict get $groups_below [$inst getName]]
  if { [llength $groups] == 0 } {
    continue
  }
  set port [clock_port [[root_input $inst] getNet]]
  set aim [expr { $latest($port) - $::clock_balance_slack }]
  set before [latest_mean $groups]
  set after_gate 0
  if { [dict exists $branches_of [$inst getName]] } {
    set after_gate [delay_after_gate $inst $groups [dict get $branches_of [$inst getName]] $aim]
  }
  set added [delay_with_buffers [root_input $inst] $groups $aim]
  if { $added + $after_gate > 0 } {
    puts [format "Clock tree: %-60s %s level %d, latest group %.3f to %.3f ns with %d buffers after the gate and %d before" \
      [$inst getName] $port [expr { $depth + 1 }] $before [latest_mean $groups] $after_gate $added]
  }
}
foreach port [lsort [array names latest]] {
  puts [format "Clock tree: %s groups balanced to %.3f ns at the slow corner" $port $latest($port)]
}

# Trim each SRAM branch with buffers beside the SRAM to the lead over the flops behind the same gate
foreach entry $::sram_clock_pins {
  lassign $entry sram pin gate_name
  set flop_mean [mean_arrival [gate_flops [$block findInst $gate_name]]]
  set iterm [[$block findInst $sram] findITerm $pin]
  set before [arrival $iterm]
  set added [delay_with_buffers $iterm [list [list $iterm]] [expr { $flop_mean - $::clock_lead }]]
  set arrival [arrival $iterm]
  puts [format "Clock tree: %s/%s from %.3f to %.3f ns, %.3f ns before its gate's flops, with %d buffers" $sram $pin \
    $before $arrival [expr { $flop_mean - $arrival }] $added]
}
puts "Clock tree: $::clock_inserted cells added after the tree builder"
global_connect

# Time the propagated tree, with port delays counted from the mean arrival at the registers
set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement

# Repair slew and capacitance, then setup and hold at both corners
repair_design_helper
repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Trim the SRAM branches again, since repair sizes the flops and moves their latency
foreach entry $::sram_clock_pins {
  lassign $entry sram pin gate_name
  set iterm [[$block findInst $sram] findITerm $pin]
  set aim [expr { [mean_arrival [gate_flops [$block findInst $gate_name]]] - $::clock_lead }]
  set added [delay_with_buffers $iterm [list [list $iterm]] $aim]
  if { $added > 0 } {
    puts [format "Clock tree: %s/%s trimmed with %d buffers" $sram $pin $added]
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Summarize the tree at the slow corner
foreach clock {core_clk link_clk hclk} {
  lassign [spread [register_arrivals $clock]] least mean most
  puts [format "Clock tree: %-8s registers at %.3f %.3f %.3f ns, skew %.3f ns" $clock $least $mean $most [expr { $most - $least }]]
}
foreach entry $::sram_clock_pins {
  lassign $entry sram pin gate_name
  set iterm [[$block findInst $sram] findITerm $pin]
  puts [format "Clock tree: %s/%s lead %.3f ns" $sram $pin \
    [expr { [mean_arrival [gate_flops [$block findInst $gate_name]]] - [arrival $iterm] }]]
}
report_worst_slack -max
report_worst_slack -min
report_tns

write_def $::env(RESULTS_DIR)/4_cts.def
