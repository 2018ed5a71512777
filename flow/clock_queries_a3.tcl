# Clock network queries for the release 2.0 tree

source [file join [file dirname [info script]] clock_queries.tcl]

proc is_delay_cell { inst } {
  return [string match sg13g2_dlygate* [[$inst getMaster] getName]]
}

proc is_inverter { inst } {
  return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

# Return the gate above a gate, through tree cells, or "" for a gate on a port's net
proc parent_gate { gate } {
  set net [[$gate findITerm CLK] getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "" || [is_clock_gate $driver] } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Return the gate or group buffer above a gate or group buffer, through tree cells, or ""
proc clock_parent { inst } {
  set net [[root_input $inst] getNet]
  while { 1 } {
    set driver [net_driver $net]
    if { $driver == "" || [is_clock_gate $driver] || [lsearch -exact $::clock_groups [$driver getName]] >= 0 } {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Return the clock input of a gate or buffer
proc root_input { inst } {
  set input [$inst findITerm A]
  if { $input == "NULL" } {
    set input [$inst findITerm CLK]
  }
  return $input
}

# Return the unit that holds an instance: a tile, or the first level of the hierarchy
proc unit_of { name } {
  set name [string map {\\ {}} $name]
  if { [regexp {^(g_seq\[\d+\]\.u_tile)\.} $name -> unit] } {
    return $unit
  }
  if { [regexp {^([^.]+)\.} $name -> unit] } {
    return $unit
  }
  return top
}

proc bterm_centre { bterm } {
  set box [$bterm getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }] [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]]
}

# Return a point a given way inside the core from a point on or near the die's edge
proc inside_core { location margin } {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign $location x y
  set x [expr { min(max($x, [$core xMin] / double($dbu) + $margin), [$core xMax] / double($dbu) - $margin) }]
  set y [expr { min(max($y, [$core yMin] / double($dbu) + $margin), [$core yMax] / double($dbu) - $margin) }]
  return [list $x $y]
}

# Return the register clock pins of a clock at the slow corner, SRAMs apart, as {pin arrival} pairs
proc register_arrivals { clock { with_macros 0 } } {
  set result {}
  foreach pin [all_registers -clock_pins] {
    set clocks [get_property $pin clocks]
    if { [llength $clocks] != 1 || [get_property $clocks name] != $clock } {
      continue
    }
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if { !$with_macros && [string match RM_* $cell] } {
      continue
    }
    lappend result [list [get_property $pin full_name] [get_property $pin arrival_max_rise]]
  }
  return $result
}

# Return least, mean and most of a list of {name value} pairs
proc spread { pairs } {
  set values [lmap pair $pairs { lindex $pair 1 }]
  set sum [tcl::mathop::+ {*}$values]
  return [list [tcl::mathfunc::min {*}$values] [expr { $sum / [llength $values] }] [tcl::mathfunc::max {*}$values]]
}

# Return the latest of the mean arrivals of several groups of clock pins
proc latest_mean { groups } {
  return [tcl::mathfunc::max {*}[lmap sinks $groups { mean_arrival $sinks }]]
}

# Add buffers right before a clock input until the latest mean arrival of the groups of clock
# pins behind it is within half a step of the aim. Each buffer drives a single input.
proc delay_with_buffers { input groups aim { limit 24 } } {
  set added 0
  set location [pin_location $input]
  while { $added < $limit && $aim - [latest_mean $groups] >= 0.5 * $::clock_step } {
    incr ::clock_inserted
    set name clock_balance_$::clock_inserted
    insert_buffer -load_pins [list [pin_name $input]] -buffer_cell $::clock_delay_buffer \
      -location $location -buffer_name $name -net_name ${name}_net
    estimate_parasitics -placement
    incr added
  }
  return $added
}
