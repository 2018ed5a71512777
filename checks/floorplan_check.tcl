# Floorplan and scan check

set root [file dirname [file dirname [file normalize [info script]]]]
set def_file [expr { [info exists ::env(PLACED_DEF)] ? $::env(PLACED_DEF) : "$root/build/placed/masbaton_seq.def" }]
set netlist [expr { [info exists ::env(SYNTH_NETLIST)] ? $::env(SYNTH_NETLIST) : "$root/build/synth/masbaton_seq.v" }]
set config [expr { [info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "$root/flow/config.mk" }]

# Limits of the floorplan
set utilization_tolerance 0.5
set aspect_tolerance 0.02
set least_channel 40.0
set widest_channel 250.0
set least_strip 100.0
set least_edge_gap 14.0
set top_signal_layer Metal5
set plan_chains {core_clk 6 link_clk 1 hclk 1}

set passed 0
set failed 0

# Print one item's verdict
proc verdict { ok name detail } {
  upvar #0 passed passed failed failed
  if { $ok } {
    puts "PASS $name: $detail"
    incr passed
  } else {
    puts "FAIL $name: $detail"
    incr failed
  }
}

# Run one item, failing it when it cannot run
proc item { name body } {
  if { [catch { uplevel #0 $body } message] } {
    verdict 0 $name "could not run: $message"
  }
}

# Read the flow's settings
array set setting {}
item settings {
  set handle [open $config]
  foreach line [split [read $handle] "\n"] {
    if { [regexp {^\s*(?:export\s+)?(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      set setting($name) $value
    }
  }
  close $handle
  foreach name {CORE_UTILIZATION CORE_ASPECT_RATIO MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    if { ![info exists setting($name)] } {
      error "$name is not set in $config"
    }
  }
}

# Load the kit's views and the placed layout
set platform "$::env(FLOW_HOME)/platforms/ihp-sg13g2"
set sram_views "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram"
if { ![file exists $def_file] } {
  verdict 0 layout "no placed layout at $def_file"
  puts "$passed passed, $failed failed"
  exit 1
}
read_lef "$platform/lef/sg13g2_tech.lef"
read_lef "$platform/lef/sg13g2_stdcell.lef"
foreach master [lsort -unique [regexp -all -inline {RM_IHPSG13_\w+} [exec grep -o {RM_IHPSG13_[A-Za-z0-9_]*} $def_file]]] {
  read_lef "$sram_views/lef/$master.lef"
}
read_def $def_file
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
puts "Check: [llength [$block getInsts]] instances in $def_file"

proc um { value } {
  return [expr { double($value) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc plain_name { object } {
  return [string map {\\ {}} [$object getName]]
}

# Hold the outline to the netlist's area, each flop at its scan twin's size
item utilization {
  set counts {}
  set handle [open $netlist]
  while { [gets $handle line] >= 0 } {
    if { [regexp {^\s*((?:sg13g2|RM_IHPSG13)_\w+)\s+\S} $line -> master] } {
      dict incr counts $master
    }
  }
  close $handle
  set cell_area 0.0
  set macro_area 0.0
  dict for {name count} $counts {
    set master [$db findMaster $name]
    if { $master == "NULL" } {
      error "netlist cell $name has no view"
    }
    if { [regexp {^sg13g2_(df\w+)$} $name -> base] && [$db findMaster "sg13g2_s$base"] != "NULL" } {
      set master [$db findMaster "sg13g2_s$base"]
    }
    set area [expr { $count * [um [$master getWidth]] * [um [$master getHeight]] }]
    if { [$master getType] == "BLOCK" } {
      set macro_area [expr { $macro_area + $area }]
    } else {
      set cell_area [expr { $cell_area + $area }]
    }
  }
  set core_area [expr { [um [$core dx]] * [um [$core dy]] }]
  set utilization [expr { 100.0 * ($cell_area + $macro_area) / $core_area }]
  verdict [expr { abs($utilization - $setting(CORE_UTILIZATION)) <= $utilization_tolerance }] utilization \
    [format "%.2f%% of a %.1f x %.1f um core (target %s%% +- %.1f), cells %.0f um2 with scan, macros %.0f um2" \
      $utilization [um [$core dx]] [um [$core dy]] $setting(CORE_UTILIZATION) $utilization_tolerance \
      $cell_area $macro_area]
  set aspect [expr { double([$core dy]) / [$core dx] }]
  verdict [expr { abs($aspect - $setting(CORE_ASPECT_RATIO)) <= $aspect_tolerance }] aspect \
    [format "height over width %.3f (target %s +- %.2f)" $aspect $setting(CORE_ASPECT_RATIO) $aspect_tolerance]
}

# Sort the SRAMs into their roles
array set sram {}
item macros {
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] != "BLOCK" } {
      continue
    }
    set name [plain_name $inst]
    if { [regexp {^g_seq\[(\d+)\][./]u_tile[./]u_(imem|scratch)[./]u_macro$} $name -> index role] } {
      set sram($role,$index) $inst
    } elseif { [regexp {^u_ctx[./]u_bank(\d+)[./]u_macro$} $name -> index] } {
      set sram(bank,$index) $inst
    } elseif { [regexp {^u_tag[./]u_table[./]u_macro$} $name] } {
      set sram(tag,0) $inst
    } elseif { [regexp {^u_(rx|tx)(\d+)[./]u_buffer[./]u_macro$} $name -> role index] } {
      set sram($role,$index) $inst
    } else {
      error "SRAM $name has no role in the floorplan"
    }
  }
  verdict [expr { [array size sram] == 13 }] macros "[array size sram] SRAMs found by role (13 planned)"
}

# Check each SRAM's orientation, so that its pins face the logic that reads them
item orientation {
  set wrong {}
  foreach key [lsort [array names sram]] {
    set role [lindex [split $key ,] 0]
    set want [dict get {imem R0 scratch MX bank MX tag MX rx MX tx R0} $role]
    if { [$sram($key) getOrient] != $want } {
      lappend wrong "[plain_name $sram($key)] is [$sram($key) getOrient], not $want"
    }
  }
  verdict [expr { [llength $wrong] == 0 }] "macro orientation" \
    [expr { [llength $wrong] ? [join $wrong "; "] : "instruction and transmit R0, scratch, hub and receive MX" }]
}

# Check the bands from north to south and the tiles from west to east
item bands {
  set problems {}
  foreach {upper lower} {imem scratch scratch bank bank rx rx tx} {
    foreach high [array names sram $upper,*] {
      foreach low [array names sram $lower,*] {
        if { [[$sram($high) getBBox] yMin] < [[$sram($low) getBBox] yMax] } {
          lappend problems "[plain_name $sram($high)] is not above [plain_name $sram($low)]"
        }
      }
    }
  }
  foreach role {imem scratch rx tx} {
    set count [llength [array names sram $role,*]]
    for { set index 1 } { $index < $count } { incr index } {
      if { [[$sram($role,$index) getBBox] xMin] <= [[$sram($role,[expr { $index - 1 }]) getBBox] xMax] } {
        lappend problems "[plain_name $sram($role,$index)] is not east of its neighbour"
      }
    }
  }
  verdict [expr { [llength $problems] == 0 }] bands \
    [expr { [llength $problems] ? [join $problems "; "] : "tiles, hub row, receive and transmit rows in order" }]
}

# Keep every SRAM flush with the core edge or clear of it
item "edge gap" {
  set problems {}
  foreach key [array names sram] {
    set box [$sram($key) getBBox]
    foreach gap [list [expr { [$box xMin] - [$core xMin] }] [expr { [$core xMax] - [$box xMax] }] \
        [expr { [$box yMin] - [$core yMin] }] [expr { [$core yMax] - [$box yMax] }]] {
      if { $gap != 0 && [um $gap] < $least_edge_gap } {
        lappend problems [format "%s %.2f um from the core edge" [plain_name $sram($key)] [um $gap]]
      }
    }
  }
  verdict [expr { [llength $problems] == 0 }] "edge gap" \
    [expr { [llength $problems] ? [join $problems "; "] : "every SRAM flush or at least $least_edge_gap um in" }]
}

# Return the share of a box that soft placement blockages cover
proc soft_cover { x1 y1 x2 y2 } {
  set covered 0.0
  foreach blockage [[ord::get_db_block] getBlockages] {
    if { ![$blockage isSoft] } {
      continue
    }
    set box [$blockage getBBox]
    set dx [expr { min($x2, [$box xMax]) - max($x1, [$box xMin]) }]
    set dy [expr { min($y2, [$box yMax]) - max($y1, [$box yMin]) }]
    if { $dx > 0 && $dy > 0 } {
      set covered [expr { $covered + double($dx) * $dy }]
    }
  }
  return [expr { $covered / (double($x2 - $x1) * ($y2 - $y1)) }]
}

# Check the channels between neighbouring SRAMs and their soft blockages
item channels {
  set problems {}
  set narrowest 1e9
  set channels 0
  foreach role {imem scratch bank tag rx tx} {
    foreach key [array names sram $role,*] {
      set box [$sram($key) getBBox]
      foreach other [array names sram] {
        set near [$sram($other) getBBox]
        if { $other == $key || [$near xMin] < [$box xMax] } {
          continue
        }
        if { min([$box yMax], [$near yMax]) <= max([$box yMin], [$near yMin]) } {
          continue
        }
        set between 0
        foreach third [array names sram] {
          set middle [$sram($third) getBBox]
          if { [$middle xMin] >= [$box xMax] && [$middle xMax] <= [$near xMin]
               && min([$box yMax], [$middle yMax]) > max([$box yMin], [$middle yMin]) } {
            set between 1
          }
        }
        if { $between } {
          continue
        }
        set gap [um [expr { [$near xMin] - [$box xMax] }]]
        set narrowest [expr { min($narrowest, $gap) }]
        incr channels
        if { $gap < $least_channel } {
          lappend problems [format "%s to %s only %.1f um" [plain_name $sram($key)] [plain_name $sram($other)] $gap]
        } elseif { $gap < $widest_channel } {
          set cover [soft_cover [$box xMax] [expr { max([$box yMin], [$near yMin]) }] \
            [$near xMin] [expr { min([$box yMax], [$near yMax]) }]]
          if { $cover < 0.99 } {
            lappend problems [format "channel %s to %s %.0f%% soft-blocked" [plain_name $sram($key)] \
              [plain_name $sram($other)] [expr { 100 * $cover }]]
          }
        }
      }
    }
  }
  foreach key [array names sram rx,*] {
    set upper [$sram($key) getBBox]
    set lower [$sram(tx,[lindex [split $key ,] 1]) getBBox]
    set gap [um [expr { [$upper yMin] - [$lower yMax] }]]
    set narrowest [expr { min($narrowest, $gap) }]
    incr channels
    if { $gap < $least_channel } {
      lappend problems [format "%s over its transmit buffer only %.1f um" [plain_name $sram($key)] $gap]
    } elseif { [soft_cover [expr { max([$upper xMin], [$lower xMin]) }] [$lower yMax] \
                 [expr { min([$upper xMax], [$lower xMax]) }] [$upper yMin]] < 0.99 } {
      lappend problems "channel under [plain_name $sram($key)] is not soft-blocked"
    }
  }
  verdict [expr { [llength $problems] == 0 }] channels [expr { [llength $problems] ? [join $problems "; "] :
    [format "%d channels, narrowest %.1f um, those under %.0f um soft-blocked" $channels $narrowest $widest_channel] }]
}

# Keep an unblocked strip of rows between the receive row and the hub row
item strip {
  set bottom [tcl::mathfunc::max {*}[lmap key [array names sram rx,*] { [$sram($key) getBBox] yMax }]]
  set top [tcl::mathfunc::min {*}[lmap key [concat [array names sram bank,*] [array names sram tag,*]] \
    { [$sram($key) getBBox] yMin }]]
  set left [tcl::mathfunc::min {*}[lmap key [array names sram rx,*] { [$sram($key) getBBox] xMin }]]
  set right [tcl::mathfunc::max {*}[lmap key [array names sram rx,*] { [$sram($key) getBBox] xMax }]]
  set row_bottom $top
  set row_top $bottom
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= $bottom && [$box yMax] <= $top && [$box xMin] <= $left && [$box xMax] >= $right } {
      set row_bottom [expr { min($row_bottom, [$box yMin]) }]
      set row_top [expr { max($row_top, [$box yMax]) }]
    }
  }
  set blocked 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if { [$box yMax] > $row_bottom && [$box yMin] < $row_top && [$box xMax] > $left && [$box xMin] < $right } {
      incr blocked
    }
  }
  set height [um [expr { $row_top - $row_bottom }]]
  verdict [expr { $height >= $least_strip && $blocked == 0 }] "frame strip" \
    [format "%.1f um of open rows between the receive and hub rows (at least %.0f), %d blockages in it" \
      $height $least_strip $blocked]
}

# Name the edge a port belongs on, and its PHY on the south edge
proc planned_edge { name } {
  if { ![regexp {^(\w+?)(?:\[(\d+)\])?$} $name -> base bit] } {
    return [list unknown -1]
  }
  if { [regexp {^(rx|tx)_(valid|ready|last)$} $base] } {
    return [list south $bit]
  }
  if { [regexp {^(rx|tx)_data$} $base] } {
    return [list south [expr { $bit / 32 }]]
  }
  if { $base in {link_clk link_rst_n} } {
    return [list south link]
  }
  if { [regexp {^(cmd|cpl)_} $base] || $base in {core_clk core_rst_n} } {
    return [list north -]
  }
  if { $base in {hsel haddr htrans hwrite hsize hburst hprot hwdata hready hreadyout hresp hrdata hclk hresetn} } {
    return [list west -]
  }
  if { $base in {scan_en test_mode scan_in scan_out} } {
    return [list east -]
  }
  return [list unknown -]
}

# Check each port's edge, the PHY order on the south edge and the pin layers
item pins {
  set problems {}
  set layers {}
  array set phy_low {}
  array set phy_high {}
  set link {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set name [$bterm getName]
    set boxes {}
    foreach bpin [$bterm getBPins] {
      lappend boxes {*}[$bpin getBoxes]
    }
    if { [llength $boxes] == 0 } {
      lappend problems "$name is not placed"
      continue
    }
    set box [lindex $boxes 0]
    set layer [[$box getTechLayer] getName]
    lappend layers $layer
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set edges {}
    if { [$box xMin] <= [$die xMin] } { lappend edges west }
    if { [$box xMax] >= [$die xMax] } { lappend edges east }
    if { [$box yMin] <= [$die yMin] } { lappend edges south }
    if { [$box yMax] >= [$die yMax] } { lappend edges north }
    lassign [planned_edge $name] edge phy
    if { $edge ni $edges } {
      lappend problems "$name on [expr { [llength $edges] ? $edges : {no edge} }], planned $edge"
      continue
    }
    if { $edge == "south" } {
      if { $phy == "link" } {
        lappend link $x
      } else {
        set phy_low($phy) [expr { [info exists phy_low($phy)] ? min($phy_low($phy), $x) : $x }]
        set phy_high($phy) [expr { [info exists phy_high($phy)] ? max($phy_high($phy), $x) : $x }]
      }
    }
  }
  set phys [lsort -integer [array names phy_low]]
  for { set i 1 } { $i < [llength $phys] } { incr i } {
    set west [lindex $phys [expr { $i - 1 }]]
    set east [lindex $phys $i]
    if { $phy_high($west) >= $phy_low($east) } {
      lappend problems "PHY $west pins reach past PHY $east"
    }
  }
  set middle [expr { [llength $phys] / 2 }]
  foreach x $link {
    if { $x <= $phy_high([expr { $middle - 1 }]) || $x >= $phy_low($middle) } {
      lappend problems "link clock or reset not between PHY [expr { $middle - 1 }] and PHY $middle"
    }
  }
  if { [llength $link] != 2 } {
    lappend problems "[llength $link] link clock and reset pins on the south edge"
  }
  verdict [expr { [llength $problems] == 0 }] "pin sides" [expr { [llength $problems] ?
    [join [lrange $problems 0 9] "; "] : "[llength $layers] ports on their edges, PHY 0 to [lindex $phys end] west to east, link pins between PHY [expr { $middle - 1 }] and $middle" }]
  set ::pin_layers [lsort -unique $layers]
}

# Keep signal routing on Metal5 and below, in the settings, the pins and any wiring
item "routing layers" {
  set tech [$db getTech]
  set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
  set problems {}
  foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER} {
    set layer [$tech findLayer $setting($name)]
    if { $layer == "NULL" || [$layer getRoutingLevel] > $top_level } {
      lappend problems "$name is $setting($name)"
    }
  }
  foreach layer $::pin_layers {
    if { [[$tech findLayer $layer] getRoutingLevel] > $top_level } {
      lappend problems "pins on $layer"
    }
  }
  set wired 0
  foreach net [$block getNets] {
    if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
      incr wired
    }
  }
  set high_wires [exec awk {/^NETS /{inside=1} /^END NETS/{inside=0} inside && /TopMetal/ {count++} END {print count+0}} $def_file]
  if { $high_wires > 0 } {
    lappend problems "$high_wires signal wiring lines on TopMetal layers"
  }
  verdict [expr { [llength $problems] == 0 }] "routing layers" [expr { [llength $problems] ?
    [join [lrange $problems 0 9] "; "] : "settings $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER), pins on [join $::pin_layers {, }], $wired wired signal nets, none above $top_signal_layer" }]
}

# Trace a clock pin back to its port through buffers, inverters and clock gates
proc clock_port { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $net != "NULL" && $depth < 100 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "" } {
      return ""
    }
    set through [$driver findITerm CLK]
    if { $through == "NULL" } {
      set inputs [lmap pin [$driver getITerms] { expr { [$pin isInputSignal] ? $pin : [continue] } }]
      if { [llength $inputs] != 1 } {
        return ""
      }
      set through [lindex $inputs 0]
    }
    set net [$through getNet]
  }
  return ""
}

# Return the scan data pins that a net reaches, through buffers
proc scan_loads { net } {
  set loads {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach pin [$net getITerms] {
      if { ![$pin isInputSignal] } {
        continue
      }
      set inst [$pin getInst]
      if { [[$pin getMTerm] getName] == "SCD" } {
        lappend loads $inst
      } elseif { [string match sg13g2_buf_* [[$inst getMaster] getName]] } {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $loads
}

# Return the scan_out ports that a net reaches, through buffers and the AND gate that holds each
# scan_out low outside shift (the chain enters it on pin A)
proc scan_outputs { net } {
  set ports {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if { [string match scan_out* [$bterm getName]] } {
        lappend ports [$bterm getName]
      }
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      set master [[$inst getMaster] getName]
      if { [$pin isInputSignal] && [string match sg13g2_buf_* $master] } {
        lappend pending [[$inst findITerm X] getNet]
      } elseif { [string match sg13g2_and2_* $master] && [[$pin getMTerm] getName] == "A" } {
        lappend pending [[$inst findITerm X] getNet]
      }
    }
  }
  return $ports
}

# Follow each chain from scan_in to scan_out
item chains {
  set scan_flops [lmap inst [$block getInsts] { expr { [$inst findITerm SCD] != "NULL" ? $inst : [continue] } }]
  array set seen {}
  array set per_clock {}
  set problems {}
  set lengths {}
  set scan_wire 0
  set chain_ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    expr { [string match scan_in* [$bterm getName]] ? [$bterm getName] : [continue] } }]]
  foreach in_port $chain_ports {
    regexp {\[(\d+)\]} $in_port -> index
    set net [[$block findBTerm $in_port] getNet]
    set chain {}
    set clocks {}
    set end ""
    while { $net != "NULL" } {
      set outputs [scan_outputs $net]
      if { [llength $outputs] > 0 } {
        set end [lindex $outputs 0]
        break
      }
      set loads [scan_loads $net]
      if { [llength $loads] != 1 } {
        lappend problems "chain $index forks or stops after [llength $chain] flops"
        break
      }
      set flop [lindex $loads 0]
      if { [info exists seen($flop)] } {
        lappend problems "chain $index meets [plain_name $flop] twice"
        break
      }
      set seen($flop) $index
      if { [llength $chain] > 0 } {
        set previous_box [[lindex $chain end] getBBox]
        set box [$flop getBBox]
        incr scan_wire [expr { abs([$previous_box xMin] - [$box xMin]) + abs([$previous_box yMin] - [$box yMin]) }]
      }
      lappend chain $flop
      lappend clocks [clock_port [$flop findITerm CLK]]
      set net [[$flop findITerm Q] getNet]
    }
    set clocks [lsort -unique $clocks]
    if { $end != "scan_out\[$index\]" } {
      lappend problems "chain $index ends at [expr { $end == {} ? {no port} : $end }]"
    }
    if { [llength $clocks] != 1 || [lindex $clocks 0] == "" } {
      lappend problems "chain $index crosses clocks: $clocks"
    } else {
      lappend per_clock([lindex $clocks 0]) [llength $chain]
    }
    if { [llength $chain] > 0 && [regexp {[./]stage[12](\[|\$|$)} [plain_name [lindex $chain end]]] } {
      lappend problems "chain $index ends on synchronizer flop [plain_name [lindex $chain end]]"
    }
    lappend lengths "$index:[llength $chain]"
  }
  foreach {clock count} $plan_chains {
    set have [expr { [info exists per_clock($clock)] ? [llength $per_clock($clock)] : 0 }]
    if { $have != $count } {
      lappend problems "$have chains on $clock, planned $count"
    }
  }
  set loose [expr { [llength $scan_flops] - [array size seen] }]
  if { $loose > 0 } {
    lappend problems "$loose scan flops in no chain"
  }
  verdict [expr { [llength $problems] == 0 }] "scan chains" [expr { [llength $problems] ?
    [join [lrange $problems 0 9] "; "] :
    [format "%d chains over %d flops, lengths %s, %.1f mm between neighbours" [llength $chain_ports] \
      [array size seen] [join $lengths { }] [expr { [um $scan_wire] / 1000.0 }]] }]
  foreach clock [lsort [array names per_clock]] {
    puts "  $clock chains: [join $per_clock($clock) { }] flops"
  }
}

# Check that scan_en reaches every scan enable pin, at its own polarity, within the fanout limit
item "scan enable" {
  set reached 0
  set inverted_pins 0
  set widest 0
  set depth 0
  set level [list [[$block findBTerm scan_en] getNet] 0]
  while { [llength $level] > 0 } {
    set next {}
    foreach {net inverted} $level {
      set fanout 0
      foreach pin [$net getITerms] {
        if { ![$pin isInputSignal] } {
          continue
        }
        incr fanout
        set inst [$pin getInst]
        if { [[$pin getMTerm] getName] == "SCE" } {
          if { $inverted } {
            incr inverted_pins
          } else {
            incr reached
          }
        } elseif { [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] } {
              lappend next [$output getNet] [expr { $kind == "inv" ? !$inverted : $inverted }]
            }
          }
        }
      }
      set widest [expr { max($widest, $fanout) }]
    }
    set level $next
    incr depth
  }
  set wanted [llength [lmap inst [$block getInsts] { expr { [$inst findITerm SCE] != "NULL" ? $inst : [continue] } }]]
  verdict [expr { $reached == $wanted && $inverted_pins == 0 && $widest <= 8 }] "scan enable" \
    "$reached of $wanted enable pins reached in $depth levels ($inverted_pins inverted), largest fanout $widest (limit 8)"
}

puts "$passed passed, $failed failed"
exit [expr { $failed > 0 }]
