# Placement bounds

# The flow sources this file inside a procedure, so the values that the procedures below share are global
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]
set ::core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set ::site_width [$site getWidth]
set ::row_height [$site getHeight]
set core $::core

# Share of a bound's area that its members fill
set ::bound_density 0.6

# Find the SRAMs by role
array set sram {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if { [regexp {^g_seq\[(\d+)\][./]u_tile[./]u_(imem|scratch)[./]u_macro$} $name -> tile role] } {
    set sram($role,$tile) [$inst getBBox]
  } elseif { [regexp {^u_tag[./]u_table[./]u_macro$} $name] } {
    set sram(tag,0) [$inst getBBox]
  } elseif { [regexp {^u_ctx[./]u_bank(\d+)[./]u_macro$} $name -> bank] } {
    set sram(bank,$bank) [$inst getBBox]
    set sram_inst(bank,$bank) $inst
  } elseif { [regexp {^u_(rx|tx)(\d+)[./]u_buffer[./]u_macro$} $name -> role path] } {
    set sram_inst($role,$path) $inst
  }
  if { [regexp {^g_seq\[(\d+)\][./]u_tile[./]u_scratch[./]u_macro$} $name -> tile] } {
    set sram_inst(scratch,$tile) $inst
  }
}
set tiles [llength [array names sram imem,*]]

# Return the bottom of the first row over a box, and the top of the last row under it; the rows are
# cut around each SRAM's halo
proc row_above { box } {
  set found ""
  foreach row [[ord::get_db_block] getRows] {
    set edge [$row getBBox]
    if { [$edge yMin] >= [$box yMax] && [$edge xMin] < [$box xMax] && [$edge xMax] > [$box xMin]
         && ($found == "" || [$edge yMin] < $found) } {
      set found [$edge yMin]
    }
  }
  return $found
}

proc row_below { box } {
  set found ""
  foreach row [[ord::get_db_block] getRows] {
    set edge [$row getBBox]
    if { [$edge yMax] <= [$box yMin] && [$edge xMin] < [$box xMax] && [$edge xMax] > [$box xMin]
         && ($found == "" || [$edge yMax] > $found) } {
      set found [$edge yMax]
    }
  }
  return $found
}

# Collect the cells whose names begin with a unit's path, and the logic that only they feed or that
# feeds only them. Synthesis names only registers and gates by their module, so the logic is found by
# its connections; with a netlist that names every cell by its module the names already take it.
# Without growth a group holds its named registers alone.
proc is_free_logic { inst } {
  set master [$inst getMaster]
  return [expr { [$master getType] != "BLOCK" && ![regexp {^(u_|g_seq)} [string map {\\ {}} [$inst getName]]]
                 && ![regexp {^sg13g2_(s?df|s?lgcp|tie)} [$master getName]] }]
}

proc net_pins { net } {
  if { $net == "NULL" || [$net getSigType] in {POWER GROUND CLOCK} } {
    return {}
  }
  set pins [$net getITerms]
  if { [llength $pins] > 40 || [llength [$net getBTerms]] > 0 } {
    return {}
  }
  return $pins
}

proc members_of { pattern { grow 1 } } {
  upvar #0 ::member_of member
  if { [info exists ::group_members($pattern)] } {
    return $::group_members($pattern)
  }
  set members {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" || ![regexp $pattern [string map {\\ {}} [$inst getName]]] } {
      continue
    }
    if { $grow || [regexp {^sg13g2_s?df} [[$inst getMaster] getName]] } {
      lappend members $inst
      set member($inst) $pattern
    }
  }
  set frontier $members
  for { set level 0 } { $grow && $level < 6 } { incr level } {
    set added {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        foreach pin [net_pins [$iterm getNet]] {
          set other [$pin getInst]
          if { [info exists member($other)] || ![is_free_logic $other] } {
            continue
          }
          # Take a cell whose inputs all come from the group, or whose outputs all go into it
          set inputs 0
          set outputs 0
          set fed 1
          set feeds 1
          foreach other_pin [$other getITerms] {
            set pins [net_pins [$other_pin getNet]]
            if { [llength $pins] == 0 } {
              continue
            }
            foreach far $pins {
              if { $far == $other_pin } {
                continue
              }
              set far_inst [$far getInst]
              set inside [expr { [info exists member($far_inst)] && $member($far_inst) == $pattern }]
              if { [$other_pin isInputSignal] && [$far isOutputSignal] } {
                incr inputs
                set fed [expr { $fed && $inside }]
              }
              if { [$other_pin isOutputSignal] && [$far isInputSignal] } {
                incr outputs
                set feeds [expr { $feeds && $inside }]
              }
            }
          }
          if { ($fed && $inputs > 0) || ($feeds && $outputs > 0) } {
            set member($other) $pattern
            lappend added $other
          }
        }
      }
    }
    if { [llength $added] == 0 } {
      break
    }
    lappend members {*}$added
    set frontier $added
  }
  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set ::group_members($pattern) [list $members $area]
  return $::group_members($pattern)
}

proc snap_down { value origin pitch } {
  return [expr { $origin + (($value - $origin) / $pitch) * $pitch }]
}

proc snap_up { value origin pitch } {
  return [expr { $origin + (($value - $origin + $pitch - 1) / $pitch) * $pitch }]
}

# Bound a group of cells to a box, snapped outward to the row and site grid. The placer keeps every
# other cell out of a region's box, so a bound is sized to its group and holds nothing else.
proc bound { name pattern x1 y1 x2 y2 { grow 1 } } {
  set core $::core
  set dbu $::dbu
  lassign [members_of $pattern $grow] members area
  if { [llength $members] == 0 } {
    error "Bounds: no cell matches $pattern"
  }
  set x1 [expr { max([$core xMin], [snap_down [expr { round($x1) }] [$core xMin] $::site_width]) }]
  set x2 [expr { min([$core xMax], [snap_up [expr { round($x2) }] [$core xMin] $::site_width]) }]
  set y1 [expr { max([$core yMin], [snap_down [expr { round($y1) }] [$core yMin] $::row_height]) }]
  set y2 [expr { min([$core yMax], [snap_up [expr { round($y2) }] [$core yMin] $::row_height]) }]
  set region [odb::dbRegion_create [ord::get_db_block] $name]
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  foreach inst $members {
    $region addInst $inst
  }
  set box_area [expr { double($x2 - $x1) * ($y2 - $y1) }]
  puts [format "Bounds: %-22s %5d cells, (%.2f, %.2f) to (%.2f, %.2f), filled %.0f%%" $name [llength $members] \
    [expr { double($x1) / $dbu }] [expr { double($y1) / $dbu }] [expr { double($x2) / $dbu }] \
    [expr { double($y2) / $dbu }] [expr { 100.0 * $area / $box_area }]]
}

# Return the height that holds a group's cells over a width at the bound density
proc height_for { pattern width { grow 1 } } {
  lassign [members_of $pattern $grow] members area
  return [expr { $area / $::bound_density / $width }]
}

# Return the span of a group of ports' pins along their edge
proc pin_span { pattern } {
  set xs {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp $pattern [$bterm getName]] } {
      set box [[lindex [$bterm getBPins] 0] getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
}

# Hold each tile's command and completion FIFOs in its own column, at the top of the tile band and
# beside the gap in the instruction row that their bus to the host pins takes; without bounds the
# host's buses pull all three tiles' FIFOs to the host pins. Buses cross the instruction row only
# in its gaps, which are blocked for cells.
set tile_width [expr { double([$core dx]) / $tiles }]
for { set tile 0 } { $tile < $tiles } { incr tile } {
  set left [expr { [$core xMin] + $tile * $tile_width }]
  set right [expr { $left + $tile_width }]
  set band_top [row_below $sram(imem,$tile)]
  set band_bottom [row_above $sram(scratch,$tile)]
  array unset side_patterns
  foreach {fifo ports} {command {^cmd_} completion {^cpl_}} {
    lassign [pin_span $ports] x1 x2
    set side [expr { abs(($x1 + $x2) / 2.0 - $left) <= abs(($x1 + $x2) / 2.0 - $right) ? "west" : "east" }]
    lappend side_patterns($side) $fifo
  }
  foreach side [lsort [array names side_patterns]] {
    set pattern "^g_seq\\\[$tile\\\]\[./\]u_tile\[./\]u_local\[./\]u_([join $side_patterns($side) |])_fifo\[./\]"
    # Keep the bound within 0.3 of the tile's width from its gap
    set width [expr { 0.3 * $tile_width }]
    set height [expr { min([height_for $pattern $width], $band_top - $band_bottom) }]
    set width [expr { max($width, [lindex [members_of $pattern] 1] / $::bound_density / $height) }]
    set x1 [expr { $side == "west" ? $left : $right - $width }]
    bound tile${tile}_[join $side_patterns($side) _] $pattern $x1 [expr { $band_top - $height }] \
      [expr { $x1 + $width }] $band_top
  }
}

# Hold the tag unit north of the table, whose pins face north, so that every register behind its
# DOUT lies within 100 um of the pin edge
set table $sram(tag,0)
set pattern {^u_tag[./]}
set height [height_for $pattern [$table dx]]
set bottom [row_above $table]
bound tag_unit $pattern [$table xMin] $bottom [$table xMax] [expr { $bottom + $height }]

# Hold the registers that capture each SRAM's read data, and the one gate before them, along its pin
# edge: the store banks, scratches and receive buffers, whose pins face north, and the transmit
# buffers, whose pins face south. Of a transmit buffer's registers only the core side's are held,
# since the link side's are the frame pins' registers; its gates before them are held with the rest.
# Without bounds some of them lay over 500 um from their SRAM, drawn off by the crossbar and the DMA.
proc capture_cells { inst } {
  set cells {}
  foreach iterm [$inst getITerms] {
    if { ![regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
      continue
    }
    set pending [list [$iterm getNet] 1]
    while { [llength $pending] > 0 } {
      set pending [lassign $pending net left]
      foreach pin [$net getITerms] {
        set load [$pin getInst]
        if { ![$pin isInputSignal] || [[$load getMaster] getType] == "BLOCK" } {
          continue
        }
        if { [regexp {^sg13g2_s?df} [[$load getMaster] getName]] } {
          lappend cells $load
          continue
        }
        set step [expr { [regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]] ? 0 : 1 }]
        if { $left - $step < 0 } {
          continue
        }
        lappend cells $load
        foreach output [$load getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet] [expr { $left - $step }]
          }
        }
      }
    }
  }
  return [lsort -unique $cells]
}

foreach key [lsort [array names sram_inst]] {
  set inst $sram_inst($key)
  set box [$inst getBBox]
  set north [expr { [$inst getOrient] == "MX" }]
  set cells {}
  set area 0.0
  foreach cell [capture_cells $inst] {
    if { [info exists ::member_of($cell)] } {
      continue
    }
    # Take only the core side's registers of a transmit buffer
    if { [string match tx,* $key] && [regexp {^sg13g2_s?df} [[$cell getMaster] getName]]
         && ![regexp {[./]response_} [$cell getName]] } {
      continue
    }
    lappend cells $cell
    set ::member_of($cell) $key
    set area [expr { $area + double([[$cell getMaster] getWidth]) * [[$cell getMaster] getHeight] }]
  }
  set ::group_members(capture,$key) [list $cells $area]
  set height [expr { max($::row_height, $area / $::bound_density / [$box dx]) }]
  if { $north } {
    set bottom [row_above $box]
    set top [expr { $bottom + $height }]
  } else {
    set top [row_below $box]
    set bottom [expr { $top - $height }]
  }
  bound [string map {, _} $key]_capture capture,$key [$box xMin] $bottom [$box xMax] $top
}

# Thin out the cells over the north mouth of each channel in the hub row, where the routes through
# the channel turn into the hub band
set hub_row [lsort -command { apply { { a b } { expr { [$a xMin] - [$b xMin] } } } } \
  [concat [list $sram(tag,0)] [lmap key [array names sram bank,*] { set sram($key) }]]]
foreach west [lrange $hub_row 0 end-1] east [lrange $hub_row 1 end] {
  set bottom [row_above $west]
  set x1 [expr { double([$west xMax] - round(40.0 * $::dbu)) / $::dbu }]
  set x2 [expr { double([$east xMin] + round(40.0 * $::dbu)) / $::dbu }]
  set y1 [expr { double($bottom) / $::dbu }]
  set y2 [expr { $y1 + 80.0 }]
  create_blockage -region [list $x1 $y1 $x2 $y2] -max_density 40
  puts [format "Bounds: channel mouth (%.2f, %.2f) to (%.2f, %.2f) at 40%% density" $x1 $y1 $x2 $y2]
}

# Hold the host's command and completion registers under their own pins in the host strip, so that
# every port register sits at its pin; their logic stays free, because a strip this thin cannot hold
# it in the order of the pins
set strip_top [$core yMax]
set strip_bottom [row_above $sram(imem,0)]
foreach {side ports pattern} {
  command {^cmd_} {^u_host[./](u_command_skid[./]|command_|wake|bad_port|have_first)}
  completion {^cpl_} {^u_host[./](u_completion_skid[./]|grant|u_arbiter[./])}
} {
  lassign [pin_span $ports] x1 x2
  set height [expr { min([height_for $pattern [expr { $x2 - $x1 }] 0], ($strip_top - $strip_bottom) / 2.0) }]
  bound host_${side} $pattern $x1 [expr { $strip_top - $height }] $x2 $strip_top 0
}
