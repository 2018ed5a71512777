# Check of one mode's constraints view

source [file join [file dirname [info script]] view_common.tcl]

set sdc $::env(VIEW_SDC)

# Link the netlist to the kit's views at every corner
read_corner_libraries [dict keys $view_corners]
read_netlist_view

# Read the constraints
read_sdc $sdc
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
set propagated [lmap clock [all_clocks] {expr {[get_property $clock is_propagated] ? [get_name $clock] : [continue]}}]
check [expr {$clocks eq {core_clk hclk link_clk} && [llength $propagated] == 3}] \
  "[file tail $sdc] reads back with clocks $clocks, [llength $propagated] propagated"

# Write them again and compare
# A constraint whose object is not found is dropped with only a warning, so the view and its copy are
# compared command by command. The writer may order the exceptions differently.
proc constraint_lines {file} {
  set channel [open $file r]
  set text [regsub -all {\\\n\s*} [read $channel] " "]
  close $channel
  return [lsort [lsearch -all -inline -not -regexp [split $text \n] {^\s*(#|$)}]]
}

set copy $::env(VIEW_WORK)/[file rootname [file tail $sdc]].readback.sdc
write_sdc $copy
set lines [constraint_lines $sdc]
set copy_lines [constraint_lines $copy]
set differing [lmap line $lines copy_line $copy_lines {expr {$line eq $copy_line ? [continue] : "'$line' against '$copy_line'"}}]
check [expr {[llength $lines] > 0 && ![llength $differing]}] "[file tail $sdc] is written again unchanged,\
  [llength $lines] commands[expr {[llength $differing] ? ", [llength $differing] differ, first [lindex $differing 0]" : ""}]"

puts "check: [file tail $sdc], $failures failed"
exit [expr {$failures ? 1 : 0}]
