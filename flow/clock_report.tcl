# Clock tree report

source [file join [file dirname [info script]] clock_queries.tcl]

set block [ord::get_db_block]
set report [open $::clock_report_file w]

proc report_line { report text } {
  puts $text
  puts $report $text
}

# Compare each SRAM clock pin with the flops behind its gate, late at the slow corner and early
# at the fast corner
report_line $report "SRAM clock lead over the mean of the flops behind the same gate (ns)"
report_line $report [format "%-42s %-6s %9s %9s %9s %9s" SRAM pin arrival flops "slow lead" "fast lead"]
foreach inst [$block getInsts] {
  if { ![is_macro $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] } {
      continue
    }
    set flops [gate_flops [gate_above $iterm]]
    set slow [arrival $iterm max]
    set slow_flops [mean_arrival $flops max]
    set fast_lead [expr { [mean_arrival $flops min] - [arrival $iterm min] }]
    report_line $report [format "%-42s %-6s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [[$iterm getMTerm] getName] \
      $slow $slow_flops [expr { $slow_flops - $slow }] $fast_lead]
  }
}

# Compare the registers on port paths with the mean arrival of all clock pins of their clock,
# as sign-off does; clock gates are timed by gating checks and are left out
report_line $report ""
report_line $report "Registers on port paths against the mean arrival of their clock at the slow corner (limit 3% of the period or 500 ps)"
set inputs {}
foreach port [all_inputs -no_clocks] {
  if { ![regexp {rst_n$|^hresetn$|^scan_en$|^test_mode$} [get_property $port name]] } {
    lappend inputs $port
  }
}
set port_instances {}
foreach pin [get_fanout -from $inputs -endpoints_only] {
  lappend port_instances [file dirname [get_property $pin full_name]]
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only] {
  lappend port_instances [file dirname [get_property $pin full_name]]
}
array unset sink_arrivals
array unset port_arrivals
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  if { [llength $clocks] != 1 } {
    continue
  }
  set clock [get_property $clocks name]
  set latency [get_property $pin arrival_max_rise]
  lappend sink_arrivals($clock) $latency
  set instance [file dirname [get_property $pin full_name]]
  if { [string match *lgcp* [get_property [get_cells $instance] ref_name]] } {
    continue
  }
  set port_arrivals($clock,$instance) $latency
}
foreach clock [lsort [array names sink_arrivals]] {
  set mean [expr { [tcl::mathop::+ {*}$sink_arrivals($clock)] / [llength $sink_arrivals($clock)] }]
  set offsets {}
  foreach instance [lsort -unique $port_instances] {
    if { [info exists port_arrivals($clock,$instance)] } {
      lappend offsets [expr { $port_arrivals($clock,$instance) - $mean }]
    }
  }
  set limit [expr { max(0.03 * [get_property [get_clocks $clock] period], 0.5) }]
  report_line $report [format "%-9s mean %.3f ns over %d pins, %d port registers from %.3f to %+.3f ns, limit %.3f ns" \
    $clock $mean [llength $sink_arrivals($clock)] [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
    [tcl::mathfunc::max {*}$offsets] $limit]
}

# Report the worst clock pin slew at the slow corner
set worst_slew 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_property $pin full_name]
  }
}
report_line $report ""
report_line $report [format "Largest clock pin slew at the slow corner: %.3f ns at %s" $worst_slew $worst_pin]
close $report

report_clock_latency -corner slow
report_clock_latency -corner fast
report_worst_slack -max
report_worst_slack -min
report_tns
