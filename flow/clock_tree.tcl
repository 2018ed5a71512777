# Clock tree structure

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_queries.tcl]

# Take every SRAM clock pin off its unit's gated net and note the gate. The tree builder would
# balance the SRAMs against the flops on a macro tree of their own, and they must be clocked
# early instead, from a branch that post_cts.tcl hangs on the gate.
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
    if { $gate == "" || ![is_clock_gate $gate] || ![string match *u_cell [$gate getName]] } {
      error "Clock tree: [$inst getName]/$pin is not driven by a unit clock gate"
    }
    $iterm disconnect
    lappend ::sram_clock_pins [list [$inst getName] $pin [$gate getName]]
  }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins held off the tree"

# Collect the clock nets: the ports and every gate's output
set clock_nets {}
foreach port {core_clk link_clk hclk} {
  lappend clock_nets [[$block findBTerm $port] getNet]
}
foreach inst [$block getInsts] {
  if { [is_clock_gate $inst] } {
    lappend clock_nets [[$inst findITerm GCLK] getNet]
  }
}

# Move every gate to the middle of the clock pins it drives, so that its tree starts at its load
# and the long way runs on the trunk above it, which the tree builder buffers
foreach net [lrange $clock_nets 3 end] {
  set sinks [clock_sinks $net]
  if { [llength $sinks] > 0 } {
    put_at [net_driver $net] [pins_centre $sinks]
  }
}

# Give the flops of a net that also feeds gates a buffer and net of their own. The ports then
# drive only the unit gates and one group of ungated flops, so every unit gate stands at the
# first level of its clock, and every group of flops has a root at which post_cts.tcl can add
# delay to balance it against the others.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
set ::clock_groups {}
foreach net $clock_nets {
  set flops {}
  set gates 0
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    if { [is_clock_gate [$iterm getInst]] } {
      incr gates
    } else {
      lappend flops $iterm
    }
  }
  if { $gates == 0 || [llength $flops] == 0 } {
    continue
  }
  set name [string map {\\ {} [ _ ] _ . _} [$net getName]]
  set driver [net_driver $net]
  if { $driver != "" } {
    set name [string map {\\ {} [ _ ] _ . _} [$driver getName]]
  }
  set buffer [odb::dbInst_create $block $buffer_master "${name}_flop_root"]
  set group_net [odb::dbNet_create $block "${name}_flops"]
  $group_net setSigType CLOCK
  put_at $buffer [pins_centre $flops]
  foreach iterm $flops {
    $iterm disconnect
    $iterm connect $group_net
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $group_net
  lappend clock_nets $group_net
  lappend ::clock_groups [$buffer getName]
  puts "Clock tree: [llength $flops] flops of [$net getName] moved behind [$buffer getName], beside $gates gates"
}
global_connect
detailed_placement

# Build a tree on each of these nets alone, so that no gate is buffered into a deeper level
set names [lmap net $clock_nets { $net getName }]
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $names]]
puts "Clock tree: trees on [llength $names] nets"
