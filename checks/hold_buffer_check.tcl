# Hold buffer area check

set passed 0
set failed 0

proc verdict { ok name detail } {
  if { $ok } {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr { $::failed > 0 || $::passed == 0 }]
}

# Read the layout, a database in the router's own session or a DEF with the kit's views
set layout $::env(HOLD_LAYOUT)
if { ![file exists $layout] } {
  verdict 0 layout "no layout at $layout"
  finish
}
set status [catch {
  if { [file extension $layout] == ".odb" } {
    read_db $layout
  } else {
    set platform "$::env(FLOW_HOME)/platforms/ihp-sg13g2"
    read_lef "$platform/lef/sg13g2_tech.lef"
    read_lef "$platform/lef/sg13g2_stdcell.lef"
    set handle [open $layout]
    set masters [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [read $handle]]]
    close $handle
    foreach master $masters {
      read_lef "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$master.lef"
    }
    read_def $layout
  }
} message]
if { $status } {
  verdict 0 layout "cannot read $layout: $message"
  finish
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
verdict 1 layout "[llength [$block getInsts]] instances in $layout"

# Sum the standard-cell area, fill, decap and taps left out, and the hold buffers within it
# The flow's hold repair names each cell it adds hold followed by a number.
set pattern [expr { [info exists ::env(HOLD_PATTERN)] ? $::env(HOLD_PATTERN) : {^hold[0-9]+$} }]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set timing_source 0
array set hold_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master getType] in {BLOCK PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER CORE_SPACER CORE_WELLTAP ENDCAP}
       || [regexp {^sg13g2_(fill|decap)_} $name] } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu) }]
  set cell_area [expr { $cell_area + $area }]
  if { [regexp $pattern [string map {\\ {}} [$inst getName]]] } {
    set hold_area [expr { $hold_area + $area }]
    incr hold_count
    incr hold_masters($name)
    if { [$inst getSourceType] == "TIMING" } {
      incr timing_source
    }
  }
}
if { $cell_area <= 0 } {
  verdict 0 "cell area" "no standard cells in $layout"
  finish
}
verdict 1 "cell area" [format "%.0f um2 of standard cells, fill, decap and taps left out" $cell_area]

# List the hold buffers' masters
set masters {}
foreach name [lsort [array names hold_masters]] {
  lappend masters "$hold_masters($name) $name"
}
verdict 1 "hold buffers" [format "%d instances named %s (%s), %d of them from timing repair" \
  $hold_count $pattern [expr { [llength $masters] ? [join $masters {, }] : {none} }] $timing_source]

# Hold their share under the limit
set limit [expr { [info exists ::env(HOLD_LIMIT_PCT)] ? $::env(HOLD_LIMIT_PCT) : 10.0 }]
set share [expr { 100.0 * $hold_area / $cell_area }]
verdict [expr { $share < $limit }] "hold buffer share" \
  [format "%.2f%% of standard-cell area (%.0f um2, limit under %.0f%%)" $share $hold_area $limit]

finish
