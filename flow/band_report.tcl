# Band report of a placed layout

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Read the views and the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $srams/$macro.lef
}
read_def $::env(LAYOUT_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
puts "Bands: $::env(LAYOUT_DEF), coordinates in um from the die's lower-left corner"

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc is_register { inst } {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

# Sort the SRAMs into their roles
array set sram {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] != "BLOCK" } {
    continue
  }
  set name [plain_name $inst]
  if { [regexp {^g_seq\[(\d+)\][./]u_tile[./]u_(imem|scratch)[./]u_macro$} $name -> tile role] } {
    set sram($role,$tile) $inst
  } elseif { [regexp {^u_ctx[./]u_bank(\d+)[./]u_macro$} $name -> bank] } {
    set sram(bank,$bank) $inst
  } elseif { [regexp {^u_tag[./]u_table[./]u_macro$} $name] } {
    set sram(tag,0) $inst
  } elseif { [regexp {^u_(rx|tx)(\d+)[./]u_buffer[./]u_macro$} $name -> role path] } {
    set sram($role,$path) $inst
  }
}
set tiles [llength [array names sram imem,*]]

# Return the pin edge of an SRAM as x1 x2 y; all its signal pins lie on the LEF's y = 0 edge
proc pin_edge { inst } {
  set box [$inst getBBox]
  set y [expr { [$inst getOrient] in {MX R180} ? [$box yMax] : [$box yMin] }]
  return [list [um [$box xMin]] [um [$box xMax]] [um $y]]
}

# Distance from a point to a pin edge
proc edge_distance { x y edge } {
  lassign $edge x1 x2 ey
  set dx [expr { $x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0.0) }]
  return [expr { $dx + abs($y - $ey) }]
}

proc mean { values } {
  if { [llength $values] == 0 } {
    return 0.0
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# Value at a fraction of a sorted list
proc quantile { values share } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { int($share * ([llength $sorted] - 1) + 0.5) }]]
}

# Collect the registers by name pattern
proc registers_named { pattern } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [is_register $inst] && [regexp $pattern [plain_name $inst]] } {
      lappend found $inst
    }
  }
  return $found
}

# Registers a few cells ahead of a net, through any logic; buffers and inverters count no level
proc registers_after { net levels } {
  set found {}
  set pending [list $net $levels]
  array set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net left]
    if { [info exists seen($net)] } {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        if { [[$iterm getMTerm] getName] ni {CLK SCE RESET_B} } {
          lappend found $inst
        }
        continue
      }
      if { [[$inst getMaster] getType] == "BLOCK" } {
        continue
      }
      set step [expr { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] ? 0 : 1 }]
      if { $left - $step < 0 } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet] [expr { $left - $step }]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Registers a few cells behind a net
proc registers_before { net levels } {
  set found {}
  set pending [list $net $levels]
  array set seen {}
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net left]
    if { [info exists seen($net)] } {
      continue
    }
    set seen($net) 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_register $inst] } {
        lappend found $inst
        continue
      }
      set step [expr { [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]] ? 0 : 1 }]
      if { $left - $step < 0 } {
        continue
      }
      foreach input [$inst getITerms] {
        if { [$input isInputSignal] && [$input getNet] != "NULL" } {
          lappend pending [$input getNet] [expr { $left - $step }]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# Tile FIFOs against their tile's column, from the scratch row up to the instruction row
set tile_width [expr { [um [$core dx]] / $tiles }]
puts "\nTile FIFO registers (tile band: own column, scratch row bottom to instruction row bottom)"
puts [format "%-6s %-11s %5s %18s %18s %9s %11s" tile fifo count "centroid x, y" "x, 10% to 90%" outside "off centre"]
for { set tile 0 } { $tile < $tiles } { incr tile } {
  set left [expr { [um [$core xMin]] + $tile * $tile_width }]
  set right [expr { $left + $tile_width }]
  set bottom [um [[$sram(scratch,$tile) getBBox] yMin]]
  set top [um [[$sram(imem,$tile) getBBox] yMin]]
  set column_centre [expr { ($left + $right) / 2 }]
  foreach fifo {command completion} {
    set xs {}
    set ys {}
    set outside 0
    foreach inst [registers_named "^g_seq\\\[$tile\\\]\[./\]u_tile\[./\]u_local\[./\]u_${fifo}_fifo\[./\]"] {
      lassign [centre $inst] x y
      lappend xs $x
      lappend ys $y
      if { $x < $left || $x > $right || $y < $bottom || $y > $top } {
        incr outside
      }
    }
    set count [llength $xs]
    if { $count == 0 } {
      puts [format "%-6d %-11s %5d" $tile $fifo 0]
      continue
    }
    puts [format "%-6d %-11s %5d %18s %18s %8.0f%% %8.0f um" $tile $fifo $count \
      [format "%.0f, %.0f" [mean $xs] [mean $ys]] [format "%.0f to %.0f" [quantile $xs 0.1] [quantile $xs 0.9]] \
      [expr { 100.0 * $outside / $count }] [expr { abs([mean $xs] - $column_centre) }]]
  }
}

# Hub registers against the hub row: the hub logic lies north of it
set hub_bottom [um [[$sram(tag,0) getBBox] yMin]]
set hub_top [um [[$sram(tag,0) getBBox] yMax]]
puts [format "\nHub registers against the hub row (%.1f to %.1f um)" $hub_bottom $hub_top]
puts [format "%-8s %5s %12s %12s %18s" unit count south "in the row" "centroid x, y"]
foreach unit {tag dma ctx xbar} {
  set xs {}
  set ys {}
  set south 0
  set inside 0
  foreach inst [registers_named "^u_${unit}\[./\]"] {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
    if { $y < $hub_bottom } {
      incr south
    } elseif { $y < $hub_top } {
      incr inside
    }
  }
  puts [format "%-8s %5d %5d (%3.0f%%) %5d (%3.0f%%) %18s" u_$unit [llength $xs] $south \
    [expr { 100.0 * $south / max(1, [llength $xs]) }] $inside [expr { 100.0 * $inside / max(1, [llength $xs]) }] \
    [format "%.0f, %.0f" [mean $xs] [mean $ys]]]
}

# Registers that capture each SRAM's read data, with at most one gate between, from its pin edge
puts "\nRegisters behind each SRAM's DOUT, at most one gate between, from the pin edge"
puts [format "%-36s %9s %9s %9s" SRAM registers farthest "over 100"]
foreach key [lsort [array names sram]] {
  set inst $sram($key)
  set edge [pin_edge $inst]
  set captured {}
  foreach iterm [$inst getITerms] {
    if { [regexp {^[AB]_DOUT} [[$iterm getMTerm] getName]] && [$iterm getNet] != "NULL" } {
      lappend captured {*}[registers_after [$iterm getNet] 1]
    }
  }
  set worst 0.0
  set over 0
  set captured [lsort -unique $captured]
  foreach register $captured {
    lassign [centre $register] x y
    set distance [edge_distance $x $y $edge]
    set worst [expr { max($worst, $distance) }]
    if { $distance > 100.0 } {
      incr over
    }
  }
  puts [format "%-36s %9d %6.0f um %9d" [plain_name $inst] [llength $captured] $worst $over]
}

# Host port registers, measured from their pins
puts "\nRegisters one gate or less from the host pins, from the pin"
puts [format "%-10s %6s %9s %9s %9s %18s" ports pins nearest median farthest "registers x, y"]
foreach group {cmd cpl} {
  foreach direction {INPUT OUTPUT} {
    set distances {}
    set xs {}
    set ys {}
    set pins 0
    foreach bterm [$block getBTerms] {
      if { ![string match ${group}_* [$bterm getName]] || [$bterm getIoType] != $direction } {
        continue
      }
      set box [[lindex [$bterm getBPins] 0] getBBox]
      set px [um [expr { ([$box xMin] + [$box xMax]) / 2 }]]
      set py [um [expr { ([$box yMin] + [$box yMax]) / 2 }]]
      set registers [expr { $direction == "INPUT" ? [registers_after [$bterm getNet] 1] : [registers_before [$bterm getNet] 1] }]
      incr pins
      foreach register $registers {
        lassign [centre $register] x y
        lappend distances [expr { abs($x - $px) + abs($y - $py) }]
        lappend xs $x
        lappend ys $y
      }
    }
    if { [llength $distances] == 0 } {
      puts [format "%-10s %6d   no register without logic between" "$group [string tolower $direction]" $pins]
      continue
    }
    puts [format "%-10s %6d %6.0f um %6.0f um %6.0f um %18s" "$group [string tolower $direction]" $pins \
      [tcl::mathfunc::min {*}$distances] [quantile $distances 0.5] [tcl::mathfunc::max {*}$distances] \
      [format "%.0f to %.0f, %.0f to %.0f" [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
        [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]]
  }
}

# The completion skid buffer's registers
set ys {}
foreach inst [registers_named {^u_host[./]u_completion_skid[./]}] {
  lappend ys [lindex [centre $inst] 1]
}
set die_top [um [[$block getDieArea] yMax]]
if { [llength $ys] > 0 } {
  puts [format "\nu_host.u_completion_skid: %d registers, %.0f to %.0f um below the north edge (median %.0f)" \
    [llength $ys] [expr { $die_top - [tcl::mathfunc::max {*}$ys] }] [expr { $die_top - [tcl::mathfunc::min {*}$ys] }] \
    [expr { $die_top - [quantile $ys 0.5] }]]
}
