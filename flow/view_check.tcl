# Check of the netlist and parasitics views

source [file join [file dirname [info script]] view_common.tcl]

set top $::env(VIEW_TOP)
set out $::env(VIEW_DIR)

# Link the netlist to the kit's views at every corner
set corners [dict keys $view_corners]
read_corner_libraries $corners
read_netlist_view
set block [ord::get_db_block]
check [expr {$block ne "NULL"}] "$out/$top.v links as $top, [llength [$block getInsts]] instances"

# Compare the ports with the abstract's signal pins
set channel [open $out/$top.lef r]
set pins [regexp -all -inline -line {^\s*PIN\s+(\S+)\s*$} [read $channel]]
close $channel
set pins [lmap {line name} $pins {if {$name in {VDD VSS}} continue else {set name}}]
set ports [lmap port [get_ports *] {get_full_name $port}]
check [expr {[lsort $pins] eq [lsort $ports]}] "[llength $ports] ports of the netlist match the abstract's signal pins"

# Read each corner's parasitics
# An output that drives nothing, such as an unused SRAM data pin, has no wire to extract, so its net
# is counted apart from the nets that lack parasitics.
foreach corner $corners {
  read_spef -name ${corner}_wires -corner $corner [corner_spef $corner]
  with_output_to_variable report [list report_parasitic_annotation -name ${corner}_wires -report_unannotated]
  set count -1
  set partial -1
  regexp {Found (\d+) unannotated drivers} $report -> count
  regexp {Found (\d+) partially unannotated drivers} $report -> partial
  set unused 0
  set unannotated {}
  foreach line [split $report \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [concat [get_pins -quiet $name] [get_ports -quiet $name]]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
      incr unused
    } else {
      lappend unannotated $name
    }
  }
  check [expr {$count >= 0 && $partial == 0 && $unused == $count && ![llength $unannotated]}] \
    "[file tail [corner_spef $corner]] annotates every net with a load, $count drivers without parasitics,\
    $unused of them unused outputs[expr {[llength $unannotated] ? ", no parasitics at [lrange $unannotated 0 9]" : ""}]"
}

puts "check: $top netlist and parasitics, $failures failed"
exit [expr {$failures ? 1 : 0}]
