# Clock network queries

proc is_clock_gate { inst } {
  return [string match sg13g2_*lgcp_* [[$inst getMaster] getName]]
}

# Buffers, inverters and delay cells, the cells that a clock passes unchanged
proc is_tree_cell { inst } {
  return [regexp {^sg13g2_(buf|inv|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]]
}

proc is_macro { inst } {
  return [expr { [[$inst getMaster] getType] == "BLOCK" }]
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}

proc pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc inst_centre { inst } {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Return the centre of a pin's shapes in microns
proc pin_location { iterm } {
  set box [$iterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Return the centre of a list of pins' instances in microns
proc pins_centre { iterms } {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [inst_centre [$iterm getInst]] x y
    set sum_x [expr { $sum_x + $x }]
    set sum_y [expr { $sum_y + $y }]
  }
  return [list [expr { $sum_x / [llength $iterms] }] [expr { $sum_y / [llength $iterms] }]]
}

# Place an instance with its lower left corner at a point given in microns
proc put_at { inst location } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $location x y
  $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
  $inst setPlacementStatus PLACED
}

# Return the clock pins below a net, through tree cells, and through gates too when asked
proc clock_sinks { net { through_gates 0 } } {
  set sinks {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [is_tree_cell $inst] || ($through_gates && [is_clock_gate $inst]) } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend pending [$output getNet]
          }
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# Return the flop clock pins behind a gate, finer gates included, SRAMs left out
proc gate_flops { gate } {
  set flops {}
  foreach sink [clock_sinks [[$gate findITerm GCLK] getNet] 1] {
    if { ![is_macro [$sink getInst]] } {
      lappend flops $sink
    }
  }
  return $flops
}

# Return the gate above a clock pin, through tree cells
proc gate_above { iterm } {
  set net [$iterm getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "" || [is_clock_gate $driver] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Return the clock port above a net
proc clock_port { net } {
  while { 1 } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [net_driver $net]
    set input [$driver findITerm A]
    if { $input == "NULL" } {
      set input [$driver findITerm CLK]
    }
    set net [$input getNet]
  }
}

# Arrival of the clock at a pin: late at the slow corner, or early at the fast corner
proc arrival { iterm { side max } } {
  return [get_property [get_pins [pin_name $iterm]] arrival_${side}_rise]
}

proc mean_arrival { iterms { side max } } {
  set sum 0.0
  foreach iterm $iterms {
    set sum [expr { $sum + [arrival $iterm $side] }]
  }
  return [expr { $sum / [llength $iterms] }]
}
