# Scan flop replacement

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if { $scan_enable == "NULL" } {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# Rebuild each flop as its scan twin under the same name, because the kit's pairs differ
# in pin count and the database refuses to swap them in place
set replaced 0
foreach inst [$block getInsts] {
  set twin [scan_twin [$inst getMaster]]
  if { $twin == "" } {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr replaced
}
puts "Scan: $replaced flops replaced, scan data pins left open for stitching"

# Give synthesis's clock gates a test enable, so every register behind them shifts
set plain_gate [[ord::get_db] findMaster sg13g2_lgcp_1]
set test_gate [[ord::get_db] findMaster sg13g2_slgcp_1]
set regated 0
foreach inst [$block getInsts] {
  if { [$inst getMaster] != $plain_gate } {
    continue
  }
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && [$net getSigType] ni {POWER GROUND} } {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set gate [odb::dbInst_create $block $test_gate $name]
  foreach {pin net} $pins {
    [$gate findITerm $pin] connect $net
  }
  [$gate findITerm SCE] connect $scan_enable
  incr regated
}
puts "Scan: $regated clock gates given a test enable"

# Report the utilization, and what the floorplan step's tie and timing repair changed since the outline was sized
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set kept 0
set added 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + [master_area_um2 $master] }]
    continue
  }
  set cell_area [expr { $cell_area + [master_area_um2 $master] }]
  if { [info exists ::netlist_cell([$inst getName])] } {
    incr kept
  } else {
    incr added
  }
}
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / ($dbu * $dbu) }]
puts [format "Utilization: %.2f%% after scan replacement (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
  [expr { 100.0 * ($cell_area + $macro_area) / $core_area }] $cell_area $macro_area $core_area]
puts "Utilization: the floorplan step added $added tie and repair cells and removed\
  [expr { [array size ::netlist_cell] - $kept }] netlist buffers"
