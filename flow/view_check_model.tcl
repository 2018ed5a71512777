# Check of one timing model against the abstract

source [file join [file dirname [info script]] view_common.tcl]

set top $::env(VIEW_TOP)
set corner $::env(VIEW_CORNER)

# Ports without arcs in the functional mode
# The mode holds scan_en and test_mode by case analysis, which also holds every scan_out low, and the
# slave never reads hburst, hprot or htrans[0].
set without_arcs {scan_en test_mode scan_out hburst hprot htrans[0]}

# Read the model
set library_name ${top}_[dict get $view_corners $corner cells]
read_liberty $::env(VIEW_LIBERTY)
set cell [get_lib_cells -quiet $library_name/$top]
check [expr {$cell ne ""}] "$::env(VIEW_LIBERTY) reads back as cell $library_name/$top"
if {$cell eq ""} {
  exit 1
}

# Sort the arcs by the port they end at
set arcs [dict create]
foreach arc_set [$cell timing_arc_sets] {
  set from [expr {[$arc_set from] eq "NULL" ? "" : [[$arc_set from] name]}]
  dict lappend arcs [[$arc_set to] name] [list [$arc_set role] $from]
}

# List the ports, bit by bit
set ports {}
set buses [dict create]
foreach pin [get_lib_pins $library_name/$top/*] {
  if {[$pin is_bus]} {
    continue
  }
  set name [get_name $pin]
  dict set ports $name [get_property $pin direction]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend buses $bus $bit
  }
}

# Check the clock ports
set clocks {}
dict for {name direction} $ports {
  if {[dict exists $arcs $name] && "period" in [lmap arc [dict get $arcs $name] {lindex $arc 0}]} {
    lappend clocks $name
  }
}
check [expr {[lsort $clocks] eq {core_clk hclk link_clk}}] "clock ports [lsort $clocks]"

# Check a clock-to-output arc at every output and a setup arc at every input
set missing {}
set excused 0
set outputs 0
set inputs 0
dict for {name direction} $ports {
  if {$name in $clocks} {
    continue
  }
  set wanted [expr {$direction eq "output" ? "Reg Clk to Q" : "setup"}]
  set found 0
  if {[dict exists $arcs $name]} {
    foreach arc [dict get $arcs $name] {
      lassign $arc role from
      if {$from in $clocks && ($role eq $wanted || ($direction eq "input" && $role eq "recovery"))} {
        set found 1
      }
    }
  }
  if {$found} {
    incr [expr {$direction eq "output" ? "outputs" : "inputs"}]
  } elseif {$name in $without_arcs || [regsub {\[\d+\]$} $name ""] in $without_arcs} {
    incr excused
  } else {
    lappend missing $name
  }
}
check [expr {![llength $missing]}] "$outputs outputs with clock-to-output and $inputs inputs with setup arcs,\
  $excused ports of the functional mode without arcs[expr {[llength $missing] ? ", no arc at [lrange $missing 0 9]" : ""}]"

# Read the abstract
read_lef $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $::env(VIEW_LEF)
set master [[ord::get_db] findMaster $top]
check [expr {$master ne "NULL" && [$master getType] eq "BLOCK"}] "$::env(VIEW_LEF) reads back as block $top"
if {$master eq "NULL"} {
  exit 1
}

# Check that the abstract's signal pins are the model's ports, each with a shape
set pins {}
set supplies {}
set empty {}
foreach term [$master getMTerms] {
  set shapes 0
  set layers {}
  foreach pin [$term getMPins] {
    foreach box [$pin getGeometry] {
      incr shapes
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {!$shapes} {
    lappend empty [$term getName]
  }
  if {[$term getSigType] in {POWER GROUND}} {
    dict set supplies [$term getName] [lsort -unique $layers]
  } else {
    lappend pins [$term getName]
  }
}
check [expr {[lsort $pins] eq [lsort [dict keys $ports]]}] "[llength $pins] signal pins of the abstract match the model's ports"
check [expr {![llength $empty]}] "every pin of the abstract has a shape"
check [expr {[lsort [dict keys $supplies]] eq {VDD VSS}
             && [dict get $supplies VDD] eq "TopMetal1" && [dict get $supplies VSS] eq "TopMetal1"}] \
  "supply pins VDD and VSS on TopMetal1"

# Check the obstructions
set obstructed {}
foreach box [$master getObstructions] {
  lappend obstructed [[$box getTechLayer] getName]
}
set obstructed [lsort -unique $obstructed]
check [expr {[lsort {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}] eq $obstructed}] "obstructions on $obstructed"

# Time the model in a one-cell design
# The design is written from the model's own ports, so that it links only where the abstract and the
# model agree.
set names {}
set declarations {}
dict for {name direction} $ports {
  set range ""
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    set bits [dict get $buses $bus]
    if {$bit != [tcl::mathfunc::max {*}$bits]} {
      continue
    }
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    set name $bus
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
}
set design $::env(VIEW_WORK)/${top}_$corner.v
set channel [open $design w]
puts $channel "module ${top}_model ([join $names {, }]);"
puts $channel [join $declarations \n]
puts $channel "  $top block ([join [lmap name $names {string cat . $name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $design
link_design ${top}_model

# Report the clock-to-output of hrdata at the interface load
# The model's arcs hold the clock tree's insertion delay only when the clock is propagated.
create_clock -name hclk -period 10.0 [get_ports hclk]
set_propagated_clock [get_clocks hclk]
set_load 0.015 [get_ports hrdata*]
set_output_delay 0.0 -clock hclk [get_ports hrdata*]
set arrivals {}
foreach side {min max} {
  set times {}
  foreach path [find_timing_paths -path_delay $side -to [get_ports hrdata*] -group_path_count 100 -endpoint_path_count 1] {
    lappend times [get_property [lindex [get_property $path points] end] arrival]
  }
  dict set arrivals $side $times
}
set earliest [tcl::mathfunc::min {*}[dict get $arrivals min]]
set latest [tcl::mathfunc::max {*}[dict get $arrivals max]]
check [expr {[llength [dict get $arrivals max]] == 32 && $earliest > 0 && $latest >= $earliest}] \
  [format "hrdata clock-to-output at the %s corner, %.3f ns earliest and %.3f ns latest" $corner $earliest $latest]

puts "check: $library_name, $failures failed"
exit [expr {$failures ? 1 : 0}]
