# Clock tree structure, release 2.0

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_queries_a3.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
set ::clock_root_margin 20
set ::clock_group_cell sg13g2_buf_4
set ::clock_branch_cell sg13g2_buf_2
set ::clock_trunk_cell sg13g2_buf_16
set ::clock_trunk_step 700
set ::clock_trunk_least 250
set ::clock_trunk_crossings 1
set ::clock_trunk_exit 40
set ::macro_halo 10

# Return the place beside a clock's pin for its unit gates and group roots
proc clock_root { port } {
  return [inside_core [bterm_centre [[ord::get_db_block] findBTerm $port]] $::clock_root_margin]
}

# Return the macro rows as {bottom top gaps}, in microns with the halo, where gaps are the free
# stretches of the core along the row
proc macro_rows { } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if { [is_macro $inst] } {
      set box [$inst getBBox]
      lappend boxes [list [expr { [$box xMin] / double($dbu) - $::macro_halo }] [expr { [$box yMin] / double($dbu) - $::macro_halo }] \
        [expr { [$box xMax] / double($dbu) + $::macro_halo }] [expr { [$box yMax] / double($dbu) + $::macro_halo }]]
    }
  }
  set rows {}
  foreach box [lsort -real -index 1 $boxes] {
    lassign $box x1 y1 x2 y2
    set last [lindex $rows end]
    if { [llength $last] > 0 && $y1 < [lindex $last 1] } {
      lset rows end 1 [expr { max([lindex $last 1], $y2) }]
      lset rows end 2 [concat [lindex $last 2] [list [list $x1 $x2]]]
    } else {
      lappend rows [list $y1 $y2 [list [list $x1 $x2]]]
    }
  }
  set result {}
  foreach row $rows {
    lassign $row bottom top spans
    set gaps {}
    set x [expr { [$core xMin] / double($dbu) }]
    foreach span [lsort -real -index 0 $spans] {
      if { [lindex $span 0] > $x } {
        lappend gaps [list $x [lindex $span 0]]
      }
      set x [expr { max($x, [lindex $span 1]) }]
    }
    if { [$core xMax] / double($dbu) > $x } {
      lappend gaps [list $x [expr { [$core xMax] / double($dbu) }]]
    }
    lappend result [list $bottom $top $gaps]
  }
  return $result
}

# Return the corners of a path between two points that crosses each macro row through the gap
# that lengthens it least, and moves a point inside a row out to its nearer edge
proc trunk_path { start target { crossings 99 } } {
  lassign $start x y
  lassign $target target_x target_y
  foreach row $::macro_rows {
    lassign $row bottom top
    if { $target_y > $bottom && $target_y < $top } {
      set target_y [expr { $target_y - $bottom < $top - $target_y ? $bottom - 2.0 : $top + 2.0 }]
    }
  }
  set down [expr { $target_y < $y }]
  set rows [expr { $down ? [lsort -real -decreasing -index 0 $::macro_rows] : [lsort -real -index 0 $::macro_rows] }]
  set points [list [list $x $y]]
  foreach row $rows {
    lassign $row bottom top gaps
    if { $bottom < min($y, $target_y) || $top > max($y, $target_y) } {
      continue
    }
    set near [expr { $down ? $top : $bottom }]
    set far [expr { $down ? $bottom : $top }]
    set best ""
    foreach gap $gaps {
      lassign $gap left right
      set margin [expr { min(20.0, ($right - $left) / 2.0) }]
      foreach want [list $x $target_x] {
        set through [expr { min(max($want, $left + $margin), $right - $margin) }]
        set cost [expr { abs($x - $through) + abs($through - $target_x) }]
        if { $best == "" || $cost < [lindex $best 0] } {
          set best [list $cost $through]
        }
      }
    }
    set through [lindex $best 1]
    lappend points [list $x $near] [list $through $near] [list $through $far]
    set x $through
    set y $far
    if { [incr crossings -1] == 0 } {
      return [concat $points [list [list $x [expr { $down ? $far - $::clock_trunk_exit : $far + $::clock_trunk_exit }]]]]
    }
  }
  lappend points [list $x $target_y] [list $target_x $target_y]
  return $points
}

proc inside_row { y } {
  foreach row $::macro_rows {
    if { $y > [lindex $row 0] && $y < [lindex $row 1] } {
      return 1
    }
  }
  return 0
}

# Move a clock net's loads behind a buffer at a target and feed that buffer through a chain of
# trunk buffers along the path, one every trunk step and none inside a macro row. Return the net
# of the loads, on which the tree builder then builds the tree.
proc build_trunk { net start target } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::clock_trunk_cell]
  set base [string map {\\ {} [ _ ] _ . _ / _} [$net getName]]_trunk
  set crossings $::clock_trunk_crossings
  if { [string match *_branch [$net getName]] } {
    set crossings 99
  }
  set points [trunk_path $start $target $crossings]
  set stops {}
  set run 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set length [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
    for { set along 0.0 } { $along < $length } { set along [expr { $along + 5.0 }] } {
      set share [expr { $along / $length }]
      set x [expr { $x1 + $share * ($x2 - $x1) }]
      set y [expr { $y1 + $share * ($y2 - $y1) }]
      if { [llength $stops] == 0 || ($run >= $::clock_trunk_step && ![inside_row $y]) } {
        lappend stops [list $x $y]
        set run 0.0
      }
      set run [expr { $run + 5.0 }]
    }
  }
  lappend stops [lindex $points end]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  set feed $net
  set index 0
  foreach stop $stops {
    set buffer [odb::dbInst_create $block $master ${base}_$index]
    put_at $buffer $stop
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${base}_net_$index]
    $feed setSigType CLOCK
    [$buffer findITerm X] connect $feed
    lappend ::clock_trunk_cells [$buffer getName]
    incr index
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $feed
  }
  return $feed
}

# Return the place of a clock load: a macro's clock pin, or the cell
proc load_location { iterm } {
  set inst [$iterm getInst]
  return [expr { [is_macro $inst] ? [pin_location $iterm] : [inst_centre $inst] }]
}

# Feed a clock net's loads through a trunk where their middle lies far from the driver. Return the
# net on which the tree builder then builds.
proc feed_clock_net { net start } {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [load_location $iterm] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if { [llength $xs] == 0 } {
    return $net
  }
  set target [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
  if { abs([lindex $target 0] - [lindex $start 0]) + abs([lindex $target 1] - [lindex $start 1]) > $::clock_trunk_least } {
    return [build_trunk $net $start $target]
  }
  return $net
}

# Give the vias the technology LEF's resistance before the tree builder estimates its wires
set_kit_via_resistance $::env(TECH_LEF)

# Take every SRAM clock pin off its gate's net and note the gate. The tree builder would balance
# the SRAMs against the flops, and they must be clocked early instead, from a branch of their own
# that post_cts_a3.tcl hangs on the gate.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if { ![is_macro $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if { ![regexp {^[AB]_CLK$} $pin] } {
      continue
    }
    set gate [net_driver [$iterm getNet]]
    if { $gate == "" || ![is_clock_gate $gate] } {
      error "Clock tree: [$inst getName]/$pin is not driven by a clock gate"
    }
    $iterm disconnect
    lappend ::sram_clock_pins [list [$inst getName] $pin [$gate getName]]
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Collect the clock nets: the ports and every gate's output
set ports {core_clk link_clk hclk}
set clock_nets {}
foreach port $ports {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
set gates {}
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] } {
    lappend gates $inst
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}

# Set every unit gate beside its clock's pin, so that an idle unit stops the long way to its
# registers too, and every finer gate in the middle of the pins that it drives
set unit_gates 0
foreach gate $gates {
  if { [parent_gate $gate] == "" } {
    # Take the gate out of its unit's bound, or legalizing pulls it back to its registers
    set region [$gate getRegion]
    if { $region != "NULL" } {
      $region removeInst $gate
    }
    set port [clock_port [[$gate findITerm CLK] getNet]]
    put_at $gate [clock_root $port]
    incr unit_gates
  } else {
    set sinks [clock_sinks [[$gate findITerm GCLK] getNet]]
    if { [llength $sinks] > 0 } {
      put_at $gate [pins_centre $sinks]
    }
  }
}
puts "Clock tree: $unit_gates unit gates beside the clock pins, [expr { [llength $gates] - $unit_gates }] finer gates at their loads"

# Give the flops of a net that also feeds gates buffers and nets of their own. On a port's net the
# ungated flops form one group for each unit, rooted beside the pin like the unit gates. On a
# gate's net the flops form one group rooted at their middle, beside the finer gates. Every group
# of flops then has a root at which post_cts_a3.tcl can add buffers to balance it.
set buffer_master [[ord::get_db] findMaster $::clock_group_cell]
set ::clock_groups {}
foreach net $clock_nets {
  set gate_count 0
  array unset groups
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [is_clock_gate $inst] } {
      incr gate_count
    } elseif { [llength [$net getBTerms]] > 0 } {
      lappend groups([unit_of [$inst getName]]) $iterm
    } else {
      lappend groups(flops) $iterm
    }
  }
  if { $gate_count == 0 || [array size groups] == 0 } {
    continue
  }
  set driver [net_driver $net]
  foreach group [lsort [array names groups]] {
    set flops $groups($group)
    if { $driver == "" } {
      set root [$net getName]_$group
      set location [clock_root [[lindex [$net getBTerms] 0] getName]]
    } else {
      set root [$driver getName]_$group
      set location [pins_centre $flops]
    }
    set root [string map {\\ {} [ _ ] _ . _} $root]
    set buffer [odb::dbInst_create $block $buffer_master ${root}_root]
    set group_net [odb::dbNet_create $block $root]
    $group_net setSigType CLOCK
    put_at $buffer $location
    foreach iterm $flops {
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $group_net
    lappend clock_nets $group_net
    lappend ::clock_groups [$buffer getName]
    puts "Clock tree: [llength $flops] flops of [$net getName] moved behind [$buffer getName], beside $gate_count gates"
  }
}
# Give each SRAM clock pin a branch buffer beside its gate. Until post_cts_a3.tcl moves it behind
# the gate, the buffer hangs on the gate's own clock input, so that the tree builder repeats the
# long way to the SRAM as it does for the registers, and sees no extra load behind the gate.
set branch_master [[ord::get_db] findMaster $::clock_branch_cell]
set branches {}
foreach entry $::sram_clock_pins {
  lassign $entry sram pin gate_name
  set gate [$block findInst $gate_name]
  set name [string map {\\ {} [ _ ] _ . _} ${sram}_$pin]
  set buffer [odb::dbInst_create $block $branch_master ${name}_branch]
  set branch_net [odb::dbNet_create $block ${name}_branch_net]
  $branch_net setSigType CLOCK
  put_at $buffer [inst_centre $gate]
  [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
  [$buffer findITerm X] connect $branch_net
  [[$block findInst $sram] findITerm $pin] connect $branch_net
  lappend clock_nets $branch_net
  lappend branches [list $sram $pin $gate_name [$buffer getName]]
}
set ::sram_clock_pins $branches

# Feed every clock net whose loads lie far from its driver through a trunk of strong buffers across
# the host strip and the instruction row, and the tree builder builds on from the trunk's end.
# The builder's own top levels from the pin crowded the host strip. An SRAM branch takes its trunk
# all the way, so that its SRAM keeps the lead over the flops behind the same gate.
set ::macro_rows [macro_rows]
set ::clock_trunk_cells {}
set local_nets {}
foreach net $clock_nets {
  set driver [net_driver $net]
  if { $driver == "" } {
    set start [inside_core [bterm_centre [lindex [$net getBTerms] 0]] $::clock_root_margin]
  } else {
    set start [inst_centre $driver]
  }
  lappend local_nets [feed_clock_net $net $start]
}
set clock_nets $local_nets
puts "Clock tree: [llength $::clock_trunk_cells] trunk buffers"

global_connect
detailed_placement

# Build a tree on each of these nets alone, so that no gate is buffered into a deeper level
set names [lmap net $clock_nets { $net getName }]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $names]]
puts "Clock tree: trees on [llength $names] nets"
