# Clock tree structure, release 2.0

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_queries_a3.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
set ::clock_root_margin 20
set ::clock_group_cell sg13g2_buf_4
set ::clock_branch_cell sg13g2_buf_2
set ::clock_trunk_cell sg13g2_buf_16
set ::clock_ungated_trunk_cell sg13g2_buf_4
set ::clock_trunk_step 700
set ::clock_trunk_least 250
set ::clock_trunk_crossings 1
set ::clock_trunk_exit 40
set ::clock_tap_fanout 8
set ::clock_tap_cell sg13g2_buf_8
set ::clock_tap_size 250
set ::clock_group_size 350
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
proc build_trunk { net start target { cell "" } } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [expr { $cell == "" ? $::clock_trunk_cell : $cell }]]
  set base [string map {\\ {} [ _ ] _ . _ / _} [$net getName]]_trunk
  set crossings $::clock_trunk_crossings
  if { [is_branch_net $net] } {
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

# An SRAM branch net is driven by its branch buffer, or by the last buffer of its trunk
proc is_branch_net { net } {
  set driver [net_driver $net]
  return [expr { $driver != "" && [regexp {_branch(_trunk_\d+)?$} [$driver getName]] }]
}

proc distance { first second } {
  return [expr { abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1]) }]
}

proc points_centre { points } {
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

# Split {item point} pairs at the median of their wider side until each part spans at most the
# given size and holds at most the given count
proc split_by_place { pairs size { most 1000000 } } {
  set xs [lmap pair $pairs { lindex $pair 1 0 }]
  set ys [lmap pair $pairs { lindex $pair 1 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { [llength $pairs] < 2 || (max($width, $height) <= $size && [llength $pairs] <= $most) } {
    return [list $pairs]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -real -index [list 1 $axis] $pairs]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_by_place [lrange $sorted 0 [expr { $half - 1 }]] $size $most] \
    [split_by_place [lrange $sorted $half end] $size $most]]
}

# Return the stops of a chain along a path, after its start: as many as the trunk step asks for,
# spread evenly, each moved on past any macro row that it falls in, and one at the path's end
proc chain_stops { points } {
  set length 0.0
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    set length [expr { $length + [distance $from $to] }]
  }
  set count [expr { max(1, int(ceil($length / $::clock_trunk_step))) }]
  set spacing [expr { $length / $count }]
  set stops {}
  set along 0.0
  set next $spacing
  foreach from [lrange $points 0 end-1] to [lrange $points 1 end] {
    lassign $from x1 y1
    lassign $to x2 y2
    set segment [distance $from $to]
    for { set step 0.0 } { $step < $segment } { set step [expr { $step + 5.0 }] } {
      set share [expr { $step / $segment }]
      set y [expr { $y1 + $share * ($y2 - $y1) }]
      if { $along + $step >= $next && $next < $length - 1.0 && ![inside_row $y] } {
        lappend stops [list [expr { $x1 + $share * ($x2 - $x1) }] $y]
        set next [expr { $along + $step + $spacing }]
      }
    }
    set along [expr { $along + $segment }]
  }
  lappend stops [lindex $points end]
  return $stops
}

# Feed a net from a chain of buffers at the given stops, the last of them of the given cell. Return
# the net of the last buffer.
proc build_chain { feed stops name { last_cell "" } } {
  set block [ord::get_db_block]
  set index 0
  foreach stop $stops {
    set cell [expr { $index == [llength $stops] - 1 && $last_cell != "" ? $last_cell : $::clock_trunk_cell }]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${name}_$index]
    put_at $buffer $stop
    [$buffer findITerm A] connect $feed
    set feed [odb::dbNet_create $block ${name}_net_$index]
    $feed setSigType CLOCK
    [$buffer findITerm X] connect $feed
    lappend ::clock_trunk_cells [$buffer getName]
    incr index
  }
  return $feed
}

# Return 1 where a macro row lies wholly between two points
proc crosses_row { start target } {
  set low [expr { min([lindex $start 1], [lindex $target 1]) }]
  set high [expr { max([lindex $start 1], [lindex $target 1]) }]
  foreach row $::macro_rows {
    if { [lindex $row 0] >= $low && [lindex $row 1] <= $high } {
      return 1
    }
  }
  return 0
}

# Feed the gates and group buffers on a unit gate's net directly. The loads are split into taps of a
# few cells close together, and the taps are bundled by the gap through which they cross the
# instruction row. Each bundle has a trunk of its own from beside the gate to that gap, and from the
# trunk's end each tap gets a chain of its own, ending in a tap buffer that drives the tap's cells.
# The tree builder took four levels for these nets and led each unit through one gap only, so that
# half the hub's gates were fed from the far side.
proc feed_direct { net start } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads [list $iterm [load_location $iterm]]
    }
  }
  set base [string map {\\ {} [ _ ] _ . _ / _} [$net getName]]
  foreach pair $loads {
    [lindex $pair 0] disconnect
  }
  set taps [lmap part [split_by_place $loads $::clock_tap_size $::clock_tap_fanout] {
    list $part [points_centre [lmap pair $part { lindex $pair 1 }]] }]

  # Bundle the taps by the end of their way across the first row
  set bundles [dict create]
  foreach tap $taps {
    set centre [lindex $tap 1]
    if { [crosses_row $start $centre] } {
      set end [lindex [trunk_path $start $centre 1] end]
      set key [expr { int([lindex $end 0] / 300.0) }]
    } else {
      set key local
    }
    dict lappend bundles $key $tap
  }
  set bundle_index 0
  dict for {key members} $bundles {
    foreach group [split_by_place [lmap tap $members { list $tap [lindex $tap 1] }] 1e9 $::clock_tap_fanout] {
      set group [lmap pair $group { lindex $pair 0 }]
      # Start each bundle's trunk beside the gate, so that no buffer drives two trunks
      set path [list $start]
      set stops {}
      if { $key != "local" } {
        set path [trunk_path $start [points_centre [lmap tap $group { lindex $tap 1 }]] 1]
        set stops [chain_stops $path]
      }
      set feed [build_chain $net [linsert $stops 0 $start] ${base}_trunk${bundle_index}]
      set point [lindex $path end]
      set tap_index 0
      foreach tap $group {
        lassign $tap members_of_tap centre
        set tap_net [build_chain $feed [chain_stops [trunk_path $point $centre]] ${base}_tap${bundle_index}_$tap_index $::clock_tap_cell]
        foreach pair $members_of_tap {
          [lindex $pair 0] connect $tap_net
        }
        incr tap_index
      }
      incr bundle_index
    }
  }
}

# Return 1 for a unit gate's net whose loads are gates and group buffers alone
proc is_distribution_net { net } {
  set driver [net_driver $net]
  if { $driver == "" || ![is_clock_gate $driver] || [parent_gate $driver] != "" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      set inst [$iterm getInst]
      if { ![is_clock_gate $inst] && [lsearch -exact $::clock_groups [$inst getName]] < 0 } {
        return 0
      }
    }
  }
  return 1
}

# Return the place of a clock load: a macro's clock pin, or the cell
proc load_location { iterm } {
  set inst [$iterm getInst]
  return [expr { [is_macro $inst] ? [pin_location $iterm] : [inst_centre $inst] }]
}

# Feed a clock net's loads through a trunk where their middle lies far from the driver. Return the
# net on which the tree builder then builds.
proc feed_clock_net { net start { cell "" } } {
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
    return [build_trunk $net $start $target $cell]
  }
  return $net
}

# Tell whether a net is an ungated group's, behind a group root that a clock port drives
proc is_ungated_net { net } {
  set driver [net_driver $net]
  if { $driver == "" || [lsearch -exact $::clock_groups [$driver getName]] < 0 } {
    return 0
  }
  return [expr { [llength [[[$driver findITerm A] getNet] getBTerms]] > 0 }]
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
    # Split a gate's own flops into groups of a few hundred microns, each behind a buffer at its
    # middle, because one group of the DMA's flops spread over 1,350 um and took 0.8 ns alone
    if { $driver == "" } {
      set parts [list $groups($group)]
    } else {
      set pairs [lmap iterm $groups($group) { list $iterm [inst_centre [$iterm getInst]] }]
      set parts [lmap part [split_by_place $pairs $::clock_group_size] { lmap pair $part { lindex $pair 0 } }]
    }
    set part_index 0
    foreach flops $parts {
      if { $driver == "" } {
        set root [$net getName]_$group
        set location [clock_root [[lindex [$net getBTerms] 0] getName]]
      } else {
        set root [$driver getName]_${group}_$part_index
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
      incr part_index
    }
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
# The ungated groups' trunks run in idle too and carry few loads, so they take smaller buffers.
# The builder's own top levels from the pin crowded the host strip. An SRAM branch takes its trunk
# all the way, so that its SRAM keeps the lead over the flops behind the same gate.
set ::macro_rows [macro_rows]
set ::clock_trunk_cells {}
set local_nets {}
set direct_nets 0
foreach net $clock_nets {
  set driver [net_driver $net]
  if { $driver == "" } {
    set start [inside_core [bterm_centre [lindex [$net getBTerms] 0]] $::clock_root_margin]
  } else {
    set start [inst_centre $driver]
  }
  if { [is_distribution_net $net] } {
    feed_direct $net $start
    incr direct_nets
  } elseif { [is_ungated_net $net] } {
    lappend local_nets [feed_clock_net $net $start $::clock_ungated_trunk_cell]
  } else {
    lappend local_nets [feed_clock_net $net $start]
  }
}
set clock_nets $local_nets
puts "Clock tree: [llength $::clock_trunk_cells] trunk and tap buffers, $direct_nets unit gates fed directly"

global_connect
detailed_placement

# Build a tree on each of these nets alone, so that no gate is buffered into a deeper level
set names [lmap net $clock_nets { $net getName }]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $names]]
puts "Clock tree: trees on [llength $names] nets"
