# Clock tree balance, SRAM clocks and repair

source [file join [file dirname [info script]] clock_queries.tcl]

set block [ord::get_db_block]
set ::clock_branch_cell sg13g2_buf_8
set ::clock_inserted 0

# Delay cells and their step at the slow corner, largest first, as measured on this tree
set ::clock_delay_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.26 sg13g2_buf_1 0.09}

# Add delay cells ahead of a group of clock pins until their mean arrival is less than 0.06 ns
# short of the aim, and never over 0.03 ns past it. At a root the first cell is a strong buffer
# that takes over its loads, and the delay cells go in front of it, so that each drives a single
# input and keeps its step. Without a root the cells go right before the pins.
proc delay_clock { output sinks aim } {
  set added 0
  while { $added < 16 } {
    set short [expr { $aim - [mean_arrival $sinks] }]
    set chosen ""
    foreach { cell step } $::clock_delay_cells {
      if { $step <= $short + 0.03 } {
        set chosen $cell
        break
      }
    }
    if { $chosen == "" } {
      break
    }
    if { $added == 0 && $output != "" } {
      set chosen $::clock_branch_cell
    }
    incr ::clock_inserted
    if { $output == "" } {
      insert_buffer -load_pins [lmap iterm $sinks { pin_name $iterm }] -buffer_cell $chosen \
        -location [pin_location [lindex $sinks 0]] -buffer_name clock_delay_$::clock_inserted -net_name clock_delay_net_$::clock_inserted
    } else {
      insert_buffer -net [[$output getNet] getName] -buffer_cell $chosen \
        -location [inst_centre [$output getInst]] -buffer_name clock_delay_$::clock_inserted -net_name clock_delay_net_$::clock_inserted
    }
    estimate_parasitics -placement
    incr added
  }
  return $added
}

proc has_gate { iterms } {
  foreach iterm $iterms {
    if { [is_clock_gate [$iterm getInst]] } {
      return 1
    }
  }
  return 0
}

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
  set sinks [clock_sinks [$output getNet]]
  if { [llength $sinks] == 0 || [has_gate $sinks] } {
    continue
  }
  lappend roots [list [clock_port [$output getNet]] $inst $output $sinks]
}

# Delay every group to the latest one of its clock, so that the gated units, their finer
# gates and the ungated flops meet at one latency
estimate_parasitics -placement
array set latest {}
foreach root $roots {
  lassign $root port inst output sinks
  set mean [mean_arrival $sinks]
  if { ![info exists latest($port)] || $mean > $latest($port) } {
    set latest($port) $mean
  }
}
foreach root $roots {
  lassign $root port inst output sinks
  set before [mean_arrival $sinks]
  set added [delay_clock $output $sinks $latest($port)]
  if { $added > 0 } {
    puts [format "Clock tree: %-60s %s %.3f to %.3f ns with %d cells" [$inst getName] $port $before \
      [mean_arrival $sinks] $added]
  }
}
foreach port [lsort [array names latest]] {
  puts [format "Clock tree: %s groups balanced to %.3f ns at the slow corner" $port $latest($port)]
}

# Hang each SRAM clock pin on its gate through a branch of its own, clocked 0.2 to 0.4 ns before
# the unit's flops at the slow corner: a strong buffer at the gate drives the way to the SRAM,
# and delay cells beside the SRAM set the lead. The cells leave it 0 to 0.06 ns over the aim of
# 0.29 ns, and routing has moved it by up to 0.08 ns either way.
set lead 0.29
foreach entry $::sram_clock_pins {
  lassign $entry sram pin gate_name
  set gate [$block findInst $gate_name]
  set gated_net [[$gate findITerm GCLK] getNet]
  set flop_mean [mean_arrival [gate_flops $gate]]
  set iterm [[$block findInst $sram] findITerm $pin]
  $iterm connect $gated_net
  incr ::clock_inserted
  insert_buffer -load_pins [list [pin_name $iterm]] -buffer_cell $::clock_branch_cell \
    -location [inst_centre $gate] -buffer_name sram_clock_$::clock_inserted -net_name sram_clock_net_$::clock_inserted
  estimate_parasitics -placement
  set added [delay_clock "" [list $iterm] [expr { $flop_mean - $lead }]]
  set arrival [arrival $iterm]
  puts [format "Clock tree: %s/%s at %.3f ns, %.3f ns before its unit's flops, %d cells" $sram $pin \
    $arrival [expr { $flop_mean - $arrival }] [expr { $added + 1 }]]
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

# Trim the SRAM branches again, since repair sizes up flops and adds up to 0.1 ns to their latency
foreach entry $::sram_clock_pins {
  lassign $entry sram pin gate_name
  set iterm [[$block findInst $sram] findITerm $pin]
  set aim [expr { [mean_arrival [gate_flops [$block findInst $gate_name]]] - $lead }]
  set added [delay_clock "" [list $iterm] $aim]
  if { $added > 0 } {
    puts [format "Clock tree: %s/%s trimmed with %d cells" $sram $pin $added]
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report the tree and the timing after repair
set ::clock_report_file $::env(REPORTS_DIR)/4_clock_tree.rpt
source [file join [file dirname [info script]] clock_report.tcl]

write_def $::env(RESULTS_DIR)/4_cts.def
