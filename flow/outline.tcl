# Block outline

source [file join [file dirname [info script]] scan_cells.tcl]

set block [ord::get_db_block]

# Sum the netlist's area, each flop at its scan twin's size, and remember its cells
array unset ::netlist_cell
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    set macro_area [expr { $macro_area + [master_area_um2 $master] }]
    continue
  }
  set ::netlist_cell([$inst getName]) 1
  set area [master_area_um2 $master]
  set twin [scan_twin $master]
  if { $twin != "" } {
    set scan_area [expr { $scan_area + [master_area_um2 $twin] - $area }]
  }
  set cell_area [expr { $cell_area + $area }]
}
set used_area [expr { $cell_area + $scan_area + $macro_area }]

# Find the row grid
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if { $site != "NULL" } {
    break
  }
}
set dbu [$block getDbUnitsPerMicron]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]

# Size the core on that grid
set target $::env(CORE_UTILIZATION)
set utilization [expr { $target / 100.0 }]
set aspect $::env(CORE_ASPECT_RATIO)
set core_area [expr { $used_area / $utilization }]
set sites [expr { round(sqrt($core_area / $aspect) / $site_width) }]
set core_width [expr { $sites * $site_width }]
set rows [expr { round($core_area / $core_width / $row_height) }]
set core_height [expr { $rows * $row_height }]

# Keep the outline that the RTL freeze fixed
# The netlist has grown since, and sizing it again would move every macro and pin.
if { [info exists ::env(FROZEN_CORE_SIZE)] } {
  lassign $::env(FROZEN_CORE_SIZE) core_width core_height
  set rows [expr { round($core_height / $row_height) }]
  if { abs($rows * $row_height - $core_height) > 0.001
       || abs(round($core_width / $site_width) * $site_width - $core_width) > 0.001 } {
    error "outline: frozen core $core_width x $core_height um is off the $site_width x $row_height um grid"
  }
}

# Leave two rows and sixteen sites around the core for pin access
set margin_x [expr { 16 * $site_width }]
set margin_y [expr { 2 * $row_height }]
set die_width [expr { $core_width + 2 * $margin_x }]
set die_height [expr { $core_height + 2 * $margin_y }]

# Hand the outline to the flow in place of its own sizing, which counts the flops before scan replacement
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr { $margin_x + $core_width }] [expr { $margin_y + $core_height }]]
unset ::env(CORE_UTILIZATION)

puts [format "Outline: cells %.0f um2 (scan %.0f um2 of it), macros %.0f um2" \
  [expr { $cell_area + $scan_area }] $scan_area $macro_area]
puts [format "Outline: core %.2f x %.2f um (%d rows), die %.2f x %.2f um" \
  $core_width $core_height $rows $die_width $die_height]
puts [format "Outline: utilization %.2f%% (target %s%%)" \
  [expr { 100.0 * $used_area / ($core_width * $core_height) }] $target]
