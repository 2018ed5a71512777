# Scan chain stitching

set block [ord::get_db_block]

# Return the centre of an instance in database units
proc centre_of { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Order instances along a serpentine of horizontal bands, so that neighbours in the list sit close
proc serpentine { insts } {
  if { [llength $insts] < 2 } {
    return $insts
  }
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre_of $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set x_min [tcl::mathfunc::min {*}$xs]
  set y_min [tcl::mathfunc::min {*}$ys]
  set width [expr { [tcl::mathfunc::max {*}$xs] - $x_min + 1 }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - $y_min + 1 }]
  # Band height that balances wire along the bands against wire between them
  set band [expr { max(1.0, sqrt(3.0 * $width * $height / [llength $insts])) }]
  set keyed {}
  foreach inst $insts x $xs y $ys {
    set row [expr { int(($y - $y_min) / $band) }]
    set along [expr { $row % 2 ? $width - ($x - $x_min) : $x - $x_min }]
    lappend keyed [list [expr { double($row) * $width + $along }] $inst]
  }
  return [lmap entry [lsort -real -index 0 $keyed] { lindex $entry 1 }]
}

# Trace a clock pin back to its clock port through buffers, inverters and clock gates
array unset ::scan_clock_of_net
proc clock_port { iterm } {
  upvar #0 ::scan_clock_of_net cache
  set net [$iterm getNet]
  set visited {}
  set port ""
  while { $net != "NULL" } {
    if { [info exists cache($net)] } {
      set port $cache($net)
      break
    }
    lappend visited $net
    set port ""
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        set port [$bterm getName]
      }
    }
    if { $port != "" } {
      break
    }
    set driver ""
    foreach pin [$net getITerms] {
      if { [$pin isOutputSignal] } {
        set driver [$pin getInst]
      }
    }
    if { $driver == "" } {
      break
    }
    set inputs {}
    foreach pin [$driver getITerms] {
      if { [$pin isInputSignal] } {
        lappend inputs $pin
      }
    }
    set through [$driver findITerm CLK]
    if { $through == "NULL" } {
      if { [llength $inputs] != 1 } {
        error "Scan: clock of [$iterm getInst] passes [[$driver getMaster] getName], which has no single clock input"
      }
      set through [lindex $inputs 0]
    }
    set net [$through getNet]
  }
  foreach seen $visited {
    set cache($seen) $port
  }
  return $port
}

# Return the net on an output pin, creating one if the pin is open
set ::scan_new_nets 0
proc output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create [ord::get_db_block] "scan_link_$::scan_new_nets"]
    incr ::scan_new_nets
    $iterm connect $net
  }
  return $net
}

# Sort the scan flops by clock domain
array set domain {}
set flops {}
foreach inst [$block getInsts] {
  if { [$inst findITerm SCD] == "NULL" } {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if { $port == "" } {
    error "Scan: no clock port found for [$inst getName]"
  }
  lappend domain($port) $inst
  lappend flops $inst
}
foreach port [lsort [array names domain]] {
  puts "Scan: [llength $domain($port)] flops on $port"
}

# Pair each synchronizer's first stage with the flop it feeds, which then follows it in the chain
array unset ::scan_next_stage
array unset ::scan_synchronizer
foreach inst $flops {
  set name [string map {\\ {}} [$inst getName]]
  if { ![regexp {[./]stage1(\[|\$|$)} $name] } {
    continue
  }
  set ::scan_synchronizer($inst) 1
  set q_net [[$inst findITerm Q] getNet]
  if { $q_net == "NULL" } {
    continue
  }
  foreach load [$q_net getITerms] {
    if { [[$load getMTerm] getName] == "D" && [[$load getInst] findITerm SCD] != "NULL" } {
      set ::scan_next_stage($inst) [$load getInst]
      set ::scan_synchronizer([$load getInst]) 1
    }
  }
}

# Lay out each domain's flops along a serpentine, second stages right behind their first
proc chain_order { insts } {
  array set follower {}
  foreach inst $insts {
    if { [info exists ::scan_next_stage($inst)] } {
      set follower($::scan_next_stage($inst)) 1
    }
  }
  set leaders {}
  foreach inst $insts {
    if { ![info exists follower($inst)] } {
      lappend leaders $inst
    }
  }
  set order {}
  foreach inst [serpentine $leaders] {
    lappend order $inst
    if { [info exists ::scan_next_stage($inst)] } {
      lappend order $::scan_next_stage($inst)
    }
  }
  return $order
}

# Cut an order into equal chains, never between a first stage and its follower
proc cut_chains { order count } {
  set chains {}
  set start 0
  for { set chain 1 } { $chain <= $count } { incr chain } {
    set end [expr { $chain == $count ? [llength $order] : round(double($chain) * [llength $order] / $count) }]
    if { $end < [llength $order] && [info exists ::scan_next_stage([lindex $order [expr { $end - 1 }]])] } {
      incr end
    }
    lappend chains [lrange $order $start [expr { $end - 1 }]]
    set start $end
  }
  return $chains
}

# Give six chains to core_clk and one each to link_clk and hclk
set plan {core_clk 6 link_clk 1 hclk 1}
set chains {}
foreach {port count} $plan {
  if { ![info exists domain($port)] } {
    error "Scan: no flops on $port"
  }
  foreach chain [cut_chains [chain_order $domain($port)] $count] {
    lappend chains [list $port $chain]
  }
  unset domain($port)
}
if { [array size domain] > 0 } {
  error "Scan: flops on clocks outside the plan: [array names domain]"
}

# End no chain on a synchronizer flop, by moving the last other flop to the end
set ended {}
foreach entry $chains {
  lassign $entry port chain
  for { set last [expr { [llength $chain] - 1 }] } { $last >= 0 } { incr last -1 } {
    if { ![info exists ::scan_synchronizer([lindex $chain $last])] } {
      break
    }
  }
  if { $last < [llength $chain] - 1 } {
    set tail [lindex $chain $last]
    set chain [concat [lreplace $chain $last $last] [list $tail]]
  }
  lappend ended [list $port $chain]
}
set chains $ended

# Wire each chain from scan_in to scan_out
set index 0
foreach entry $chains {
  lassign $entry port chain
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  if { $in_port == "NULL" || $out_port == "NULL" } {
    error "Scan: ports of chain $index are missing"
  }
  set port_net [$in_port getNet]
  if { $port_net == "NULL" } {
    set port_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $port_net
  }

  # Buffer the chain's input beside its first flop, so that the port meets a cell of its own
  set in_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_in_buffer_$index"]
  [$in_buffer findITerm A] connect $port_net
  set previous [odb::dbNet_create $block "scan_in_$index"]
  [$in_buffer findITerm X] connect $previous
  set first_box [[lindex $chain 0] getBBox]
  $in_buffer setLocation [$first_box xMin] [$first_box yMin]
  $in_buffer setPlacementStatus PLACED
  foreach inst $chain {
    set scan_data [$inst findITerm SCD]
    if { [$scan_data getNet] != "NULL" } {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set previous [output_net $inst Q]
  }

  # Free scan_out from its tie cell and drive it from the last flop
  set tie_net [$out_port getNet]
  if { $tie_net != "NULL" } {
    $out_port disconnect
    if { [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 } {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  # Gate the chain's end with scan_en, so that scan_out stays low in functional operation
  set out_gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] "scan_out_gate_$index"]
  [$out_gate findITerm A] connect $previous
  [$out_gate findITerm B] connect [[$block findBTerm scan_en] getNet]
  set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$out_gate findITerm X] connect $gated_net
  set last_box [[lindex $chain end] getBBox]
  $out_gate setLocation [$last_box xMin] [$last_box yMin]
  $out_gate setPlacementStatus PLACED

  # Drive the port from a buffer of its own, inside the core next to the pin
  # A port must not meet logic directly, and later repairs only buffered it where its load called for it.
  # The buffer is kept as it is, so it stands at the pin and the long wire lies before it, where repair
  # can buffer it.
  set out_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
  [$out_buffer findITerm A] connect $gated_net
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  [$out_buffer findITerm X] connect $out_net
  $out_port connect $out_net
  set pin_box [$out_port getBBox]
  set core [$block getCoreArea]
  set buffer_width [[$out_buffer getMaster] getWidth]
  set buffer_height [[$out_buffer getMaster] getHeight]
  set buffer_x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - $buffer_width) }]
  set buffer_y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - $buffer_height) }]
  $out_buffer setLocation $buffer_x $buffer_y
  $out_buffer setPlacementStatus PLACED
  $out_buffer setDoNotTouch 1
  puts "Scan: chain $index on $port, [llength $chain] flops, last [[lindex $chain end] getName]"
  incr index
}

# Collect every scan enable pin behind scan_en, through the buffers and inverters that synthesis
# or placement put in front of them, and keep track of the polarity
set root [[$block findBTerm scan_en] getNet]
set sinks {}
set old_cells {}
set pending [list $root 0]
while { [llength $pending] > 0 } {
  set pending [lassign $pending net inverted]
  foreach pin [$net getITerms] {
    if { ![$pin isInputSignal] } {
      continue
    }
    set inst [$pin getInst]
    if { [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName] -> kind] } {
      lappend old_cells $inst
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] } {
          lappend pending [$output getNet] [expr { $kind == "inv" ? !$inverted : $inverted }]
        }
      }
    } elseif { $inverted } {
      error "Scan: [$inst getName] reads scan_en inverted"
    } else {
      lappend sinks $pin
    }
  }
}

# Remove those cells, since the tree below replaces them
foreach inst $old_cells {
  foreach output [$inst getITerms] {
    if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
      odb::dbNet_destroy [$output getNet]
    }
  }
  odb::dbInst_destroy $inst
}
puts "Scan: [llength $sinks] scan enable pins, [llength $old_cells] old buffers and inverters removed"

# Build the scan enable tree: groups of eight along a serpentine, a buffer at each group's centre
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set level 0
set count 0
while { [llength $sinks] > 8 } {
  array unset by_inst
  foreach pin $sinks {
    set by_inst([$pin getInst]) $pin
  }
  set ordered [lmap inst [serpentine [array names by_inst]] { set by_inst($inst) }]
  set next_level {}
  for { set first 0 } { $first < [llength $ordered] } { incr first 8 } {
    set group [lrange $ordered $first [expr { $first + 7 }]]
    set sum_x 0
    set sum_y 0
    foreach pin $group {
      lassign [centre_of [$pin getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $buffer_master "scan_enable_buffer_${level}_$count"]
    set net [odb::dbNet_create $block "scan_enable_${level}_$count"]
    incr count
    $buffer setLocation [expr { $sum_x / [llength $group] }] [expr { $sum_y / [llength $group] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $net
    foreach pin $group {
      if { [$pin getNet] != "NULL" } {
        $pin disconnect
      }
      $pin connect $net
    }
    lappend next_level [$buffer findITerm A]
  }
  puts "Scan: enable tree level $level, [llength $next_level] buffers"
  set sinks $next_level
  incr level
}
foreach pin $sinks {
  if { [$pin getNet] != "NULL" } {
    $pin disconnect
  }
  $pin connect $root
}

# Tie the new buffers to the supplies by the grid's connection rules
global_connect
