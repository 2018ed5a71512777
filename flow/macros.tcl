# SRAM placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr { double([$core xMin]) / $dbu }]
set core_right [expr { double([$core xMax]) / $dbu }]
set core_bottom [expr { double([$core yMin]) / $dbu }]
set core_top [expr { double([$core yMax]) / $dbu }]
set core_width [expr { $core_right - $core_left }]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr { double([$site getWidth]) / $dbu }]
set row_height [expr { double([$site getHeight]) / $dbu }]
set halo [lindex $::env(MACRO_PLACE_HALO) 1]

# Sort the SRAMs into their roles by instance name
array set sram {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^g_seq\[(\d+)\][./]u_tile[./]u_(imem|scratch)[./]u_macro$} $name -> tile role] } {
    set sram($role,$tile) $inst
  } elseif { [regexp {^u_ctx[./]u_bank(\d+)[./]u_macro$} $name -> bank] } {
    set sram(bank,$bank) $inst
  } elseif { [regexp {^u_tag[./]u_table[./]u_macro$} $name] } {
    set sram(tag,0) $inst
  } elseif { [regexp {^u_(rx|tx)(\d+)[./]u_buffer[./]u_macro$} $name -> role path] } {
    set sram($role,$path) $inst
  } else {
    error "Macros: $name has no place in the floorplan"
  }
}
set tiles [llength [array names sram imem,*]]
set paths [llength [array names sram rx,*]]

proc macro_width { inst } {
  return [expr { double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc macro_height { inst } {
  return [expr { double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Move a coordinate onto a grid line: ceil, floor or round
proc on_grid { value origin pitch rounding } {
  set steps [tcl::mathfunc::$rounding [expr { ($value - $origin) / $pitch }]]
  return [expr { $origin + $steps * $pitch }]
}

# Weigh the hub's registers against the tiles' registers; synthesis names only registers by
# hierarchy, and the logic of each unit roughly follows them
set hub_area 0.0
set tile_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] == "BLOCK" } {
    continue
  }
  set area [expr { double([$master getWidth]) * [$master getHeight] }]
  set name [$inst getName]
  if { [string match g_seq* $name] } {
    set tile_area [expr { $tile_area + $area }]
  } elseif { [regexp {^u_(xbar|dma|tag|ctx)[./]} $name] } {
    set hub_area [expr { $hub_area + $area }]
  }
}

# Stack the frame band and the hub row from the south edge up, leaving 100 um of whole rows
# clear of the halos between the receive row and the hub row; the south strip holds the frame
# ports' registers and the host strip the command and completion ports' registers
set south_strip 80.0
set frame_channel 40.0
set open_strip 100.0
set host_strip 60.0
set tx_y [on_grid [expr { $core_bottom + $south_strip }] $core_bottom $row_height ceil]
set rx_y [on_grid [expr { $tx_y + [macro_height $sram(tx,0)] + $frame_channel }] $core_bottom $row_height ceil]
set open_bottom [on_grid [expr { $rx_y + [macro_height $sram(rx,0)] + $halo }] $core_bottom $row_height ceil]
set open_top [on_grid [expr { $open_bottom + $open_strip }] $core_bottom $row_height ceil]
set hub_y [on_grid [expr { $open_top + $halo }] $core_bottom $row_height ceil]
set hub_top [expr { $hub_y + [macro_height $sram(bank,0)] }]

# Hang the instruction SRAMs below the host strip
set imem_y [on_grid [expr { $core_top - $host_strip - [macro_height $sram(imem,0)] }] $core_bottom $row_height floor]

# Share the height left between hub logic and tile logic by that weight
set logic_height [expr { $imem_y - $hub_top - [macro_height $sram(scratch,0)] }]
set hub_band [expr { $logic_height * $hub_area / ($hub_area + $tile_area) }]
set scratch_y [on_grid [expr { $hub_top + $hub_band }] $core_bottom $row_height round]
puts [format "Macros: hub logic band %.1f um, tile logic band %.1f um" [expr { $scratch_y - $hub_top }] \
  [expr { $imem_y - $scratch_y - [macro_height $sram(scratch,0)] }]]

# Place one SRAM with its lower left corner at x, y
proc put_macro { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macros: %-36s %s (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] $orientation \
    [expr { double([$box xMin]) / $dbu }] [expr { double([$box yMin]) / $dbu }] \
    [expr { double([$box xMax]) / $dbu }] [expr { double([$box yMax]) / $dbu }]]
}

# Centre each tile's instruction SRAM (pins south) at its top and its scratch SRAM (pins north) at its bottom
set tile_width [expr { $core_width / $tiles }]
set imem_row {}
set scratch_row {}
for { set tile 0 } { $tile < $tiles } { incr tile } {
  set centre [expr { $core_left + ($tile + 0.5) * $tile_width }]
  set x [on_grid [expr { $centre - [macro_width $sram(imem,$tile)] / 2 }] $core_left $site_width round]
  put_macro $sram(imem,$tile) $x $imem_y R0
  lappend imem_row $sram(imem,$tile)
  set x [on_grid [expr { $centre - [macro_width $sram(scratch,$tile)] / 2 }] $core_left $site_width round]
  put_macro $sram(scratch,$tile) $x $scratch_y MX
  lappend scratch_row $sram(scratch,$tile)
}

# Centre the hub row, store banks either side of the tag table, pins north; 80 um channels leave
# 60 um of rows between the halos, enough to meet a TopMetal1 strap of each net. HUB_CHANNEL sets
# another width, for a layout whose routes across the row need more tracks.
set hub_channel [expr { [info exists ::env(HUB_CHANNEL)] ? double($::env(HUB_CHANNEL)) : 80.0 }]
set hub_row [list $sram(bank,0) $sram(tag,0) $sram(bank,1)]
set hub_width [expr { 2 * $hub_channel }]
foreach inst $hub_row {
  set hub_width [expr { $hub_width + [macro_width $inst] }]
}
set x [expr { $core_left + ($core_width - $hub_width) / 2 }]
foreach inst $hub_row {
  put_macro $inst [on_grid $x $core_left $site_width round] $hub_y MX
  set x [expr { $x + [macro_width $inst] + $hub_channel }]
}

# Centre each frame path's buffers over its PHYs' pins, receive (pins north) above transmit (pins south)
set path_width [expr { $core_width / $paths }]
set rx_row {}
set tx_row {}
for { set path 0 } { $path < $paths } { incr path } {
  set centre [expr { $core_left + ($path + 0.5) * $path_width }]
  set x [on_grid [expr { $centre - [macro_width $sram(tx,$path)] / 2 }] $core_left $site_width round]
  put_macro $sram(tx,$path) $x $tx_y R0
  lappend tx_row $sram(tx,$path)
  set x [on_grid [expr { $centre - [macro_width $sram(rx,$path)] / 2 }] $core_left $site_width round]
  put_macro $sram(rx,$path) $x $rx_y MX
  lappend rx_row $sram(rx,$path)
}

# Cover a channel with a soft blockage, so that global placement leaves it to the router
proc soft_blockage { x1 y1 x2 y2 } {
  set blockage [odb::dbBlockage_create [ord::get_db_block] $x1 $y1 $x2 $y2]
  $blockage setSoft
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  puts [format "Macros: channel (%.2f, %.2f) to (%.2f, %.2f)" [expr { double($x1) / $dbu }] \
    [expr { double($y1) / $dbu }] [expr { double($x2) / $dbu }] [expr { double($y2) / $dbu }]]
}

# Block the channels inside each row; gaps of 250 um and more hold logic and stay open
set widest_channel [expr { round(250.0 * $dbu) }]
foreach row [list $imem_row $scratch_row $hub_row $rx_row $tx_row] {
  for { set i 1 } { $i < [llength $row] } { incr i } {
    set west [[lindex $row [expr { $i - 1 }]] getBBox]
    set east [[lindex $row $i] getBBox]
    if { [$east xMin] - [$west xMax] < $widest_channel } {
      soft_blockage [$west xMax] [expr { max([$west yMin], [$east yMin]) }] \
        [$east xMin] [expr { min([$west yMax], [$east yMax]) }]
    }
  }
}

# Block the channel between each receive buffer and the transmit buffer below it
foreach rx $rx_row tx $tx_row {
  set upper [$rx getBBox]
  set lower [$tx getBBox]
  soft_blockage [expr { max([$upper xMin], [$lower xMin]) }] [$lower yMax] \
    [expr { min([$upper xMax], [$lower xMax]) }] [$upper yMin]
}
