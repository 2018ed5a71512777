# Clock tree structure, release 2.0

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_queries_a3.tcl]
source [file join [file dirname [info script]] corner_parasitics.tcl]
set ::clock_root_margin 20
set ::clock_group_cell sg13g2_buf_4
set ::clock_branch_cell sg13g2_buf_2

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
    set port [$block findBTerm [clock_port [[$gate findITerm CLK] getNet]]]
    put_at $gate [inside_core [bterm_centre $port] $::clock_root_margin]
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
      set location [inside_core [bterm_centre [lindex [$net getBTerms] 0]] $::clock_root_margin]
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
  set branch_net [odb::dbNet_create $block ${name}_branch]
  $branch_net setSigType CLOCK
  put_at $buffer [inst_centre $gate]
  [$buffer findITerm A] connect [[$gate findITerm CLK] getNet]
  [$buffer findITerm X] connect $branch_net
  [[$block findInst $sram] findITerm $pin] connect $branch_net
  lappend clock_nets $branch_net
  lappend branches [list $sram $pin $gate_name [$buffer getName]]
}
set ::sram_clock_pins $branches
global_connect
detailed_placement

# Build a tree on each of these nets alone, so that no gate is buffered into a deeper level
set names [lmap net $clock_nets { $net getName }]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $names]]
puts "Clock tree: trees on [llength $names] nets"
