# Hand-off timing reports of one mode and corner

source [file join [file dirname [info script]] view_session.tcl]

set corner [lindex $corners 0]
set stem $out/reports/$::env(VIEW_MODE)_$corner
file mkdir $out/reports

# Report the worst path of each group, then its worst endpoints
foreach {side name} {max setup min hold} {
  set report $stem.$name.rpt
  file delete $report
  report_checks -path_delay $side -group_path_count 1 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 3 >> $report
  report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $report
  puts "views: wrote $report"
}

# Report slew and capacitance, the worst pin and every violator
set report $stem.limits.rpt
report_check_types -max_slew -max_capacitance -digits 3 > $report
report_check_types -max_slew -max_capacitance -violators -digits 3 >> $report
puts "views: wrote $report"

# Sum up hold by path group
# Endpoints that meet hold by less than the flow's margin of 0.1 ns are counted apart.
set groups [dict create]
foreach end [find_timing_paths -path_delay min -group_path_count 1000000 -endpoint_path_count 1] {
  set group [$end path_group_name]
  set slack [get_property $end slack]
  if {![dict exists $groups $group]} {
    dict set groups $group {worst 1e9 total 0 failing 0 near 0 endpoints 0}
  }
  dict with groups $group {
    incr endpoints
    set worst [expr {min($worst, $slack)}]
    if {$slack < 0} {
      incr failing
      set total [expr {$total + $slack}]
    } elseif {$slack < 0.1} {
      incr near
    }
  }
}
set channel [open $stem.hold_summary.txt w]
puts $channel [format "%-6s %-8s %-14s %9s %9s %8s %8s %9s" mode corner group "worst ns" "total ns" failing "under 0.1" endpoints]
foreach group [lsort [dict keys $groups]] {
  dict with groups $group {
    puts $channel [format "%-6s %-8s %-14s %9.3f %9.3f %8d %8d %9d" $::env(VIEW_MODE) $corner $group \
      $worst $total $failing $near $endpoints]
  }
}
close $channel
puts "views: wrote $stem.hold_summary.txt"
