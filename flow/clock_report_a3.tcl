# Clock tree measurement

set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir clock_queries_a3.tcl]
source [file join $flow_dir corner_parasitics.tcl]

set corner $::env(CLOCK_REPORT_CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
array set corner_name {slow slow_1p08V_125C typ typ_1p20V_25C}
if { ![info exists corner_name($corner)] } {
  error "Clock report: unknown corner $corner"
}

# Read the layout and the corner's libraries
read_liberty $platform/lib/sg13g2_stdcell_$corner_name($corner).lib
foreach macro $macros {
  read_liberty $sram_views/lib/${macro}_$corner_name($corner).lib
}
if { [file extension $::env(CLOCK_REPORT_DEF)] == ".odb" } {
  read_db $::env(CLOCK_REPORT_DEF)
} else {
  read_lef $platform/lef/sg13g2_tech.lef
  read_lef $platform/lef/sg13g2_stdcell.lef
  foreach macro $macros {
    read_lef $sram_views/lef/$macro.lef
  }
  read_def $::env(CLOCK_REPORT_DEF)
}

# Time the functional mode with the tree propagated
set ::clock_tree_built 1
set ::env(BLOCK_ROOT) [file dirname $flow_dir]
source $::env(BLOCK_ROOT)/constraints/func.sdc

# Read the corner's extracted parasitics, or estimate them from the placement with the technology
# LEF's via resistance
if { [info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) != "" } {
  set spef $::env(CLOCK_REPORT_SPEF)/$corner_name($corner).spef
  if { ![file exists $spef] } {
    error "Clock report: no $spef"
  }
  read_spef $spef
  set parasitics "extracted ([file tail $spef])"
} else {
  source $platform/setRC.tcl
  set_kit_via_resistance $platform/lef/sg13g2_tech.lef
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

set block [ord::get_db_block]
set report [open $::env(CLOCK_REPORT_FILE) w]
proc report_line { text } {
  puts $text
  puts $::report $text
}
report_line "Clock tree of [file tail $::env(CLOCK_REPORT_DEF)] at the $corner corner ($corner_name($corner)), wires $parasitics"
report_line ""

# Collect the tree's cells: buffers, inverters, gates and delay cells from each clock port to the
# clock pins, with the clock that drives each
array set tree_clock {}
foreach port {core_clk link_clk hclk} {
  set pending [list [[$block findBTerm $port] getNet]]
  while { [llength $pending] > 0 } {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![$iterm isInputSignal] || !([is_tree_cell $inst] || [is_clock_gate $inst]) } {
        continue
      }
      if { [is_clock_gate $inst] && [[$iterm getMTerm] getName] != "CLK" } {
        continue
      }
      set tree_clock([$inst getName]) $port
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
          lappend pending [$output getNet]
        }
      }
    }
  }
}

proc cell_kind { inst } {
  if { [is_clock_gate $inst] } {
    return gates
  } elseif { [is_delay_cell $inst] } {
    return delay_cells
  } elseif { [is_inverter $inst] } {
    return inverters
  }
  return buffers
}

if { $corner == "slow" } {
  # Insertion delay and skew over the flops of each clock, late at the slow corner
  report_line "Insertion delay over the register clock pins of each clock, SRAMs apart (ns, late, with derates)"
  report_line [format "%-9s %6s %8s %8s %8s %8s" clock pins least mean most skew]
  foreach clock {core_clk link_clk hclk} {
    set arrivals [register_arrivals $clock]
    lassign [spread $arrivals] least mean most
    report_line [format "%-9s %6d %8.3f %8.3f %8.3f %8.3f" $clock [llength $arrivals] $least $mean $most [expr { $most - $least }]]
    report_line [format "FIGURE %s_insertion_ns %.3f %.3f %.3f" $clock $least $mean $most]
    report_line [format "FIGURE %s_skew_ns %.3f" $clock [expr { $most - $least }]]
    foreach pair [list [lindex [lsort -real -index 1 $arrivals] 0] [lindex [lsort -real -index 1 $arrivals] end]] {
      report_line [format "          %.3f %s" [lindex $pair 1] [lindex $pair 0]]
    }
  }

  # SRAM clock lead over the flops behind the same gate
  report_line ""
  report_line "SRAM clock lead over the mean of the flops behind the same gate (ns)"
  report_line [format "%-40s %-6s %8s %8s %8s" SRAM pin arrival flops lead]
  set leads {}
  foreach inst [$block getInsts] {
    if { ![is_macro $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      if { ![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] || [$iterm getNet] == "NULL" } {
        continue
      }
      set gate [gate_above $iterm]
      if { $gate == "" } {
        report_line [format "%-40s %-6s no gate above" [$inst getName] [[$iterm getMTerm] getName]]
        continue
      }
      set flops [arrival $iterm]
      set flop_mean [mean_arrival [gate_flops $gate]]
      set lead [expr { $flop_mean - $flops }]
      lappend leads $lead
      report_line [format "%-40s %-6s %8.3f %8.3f %8.3f" [string map {\\ {}} [$inst getName]] [[$iterm getMTerm] getName] \
        $flops $flop_mean $lead]
    }
  }
  if { [llength $leads] > 0 } {
    report_line [format "FIGURE sram_lead_ns %.3f %.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
  }

  # Tree cells by kind and clock
  report_line ""
  report_line "Tree cells from the clock ports to the clock pins"
  report_line [format "%-9s %8s %9s %6s %11s" clock buffers inverters gates delay_cells]
  array set count {}
  foreach name [array names tree_clock] {
    set inst [$block findInst $name]
    set key $tree_clock($name),[cell_kind $inst]
    set count($key) [expr { [info exists count($key)] ? $count($key) + 1 : 1 }]
  }
  set totals {0 0 0 0}
  foreach clock {core_clk link_clk hclk} {
    set row {}
    foreach kind {buffers inverters gates delay_cells} {
      lappend row [expr { [info exists count($clock,$kind)] ? $count($clock,$kind) : 0 }]
    }
    set totals [lmap total $totals value $row { expr { $total + $value } }]
    report_line [format "%-9s %8d %9d %6d %11d" $clock {*}$row]
  }
  report_line [format "%-9s %8d %9d %6d %11d" all {*}$totals]
  report_line [format "FIGURE tree_cells %d %d %d %d" {*}$totals]

  # Worst slew on any clock net pin, for the B stepping's 0.75 ns
  set worst 0.0
  set worst_pin ""
  foreach name [array names tree_clock] {
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]]] {
      if { [regexp {/(GATE|SCE)$} [get_full_name $pin]] } {
        continue
      }
      set slew [get_property $pin slew_max]
      if { $slew > $worst } {
        set worst $slew
        set worst_pin [get_property $pin full_name]
      }
    }
  }
  report_line ""
  report_line [format "Largest slew on a tree cell's pin: %.3f ns at %s" $worst $worst_pin]
  report_line [format "FIGURE tree_slew_slow_ns %.3f" $worst]
}

if { $corner == "typ" } {
  # Worst clock pin slew
  set worst 0.0
  set worst_pin ""
  foreach pin [all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
      set worst_pin [get_property $pin full_name]
    }
  }
  report_line "Largest register clock pin slew: [format %.1f [expr { $worst * 1000 }]] ps at $worst_pin (limit 150 ps)"
  report_line [format "FIGURE clock_pin_slew_typ_ps %.1f" [expr { $worst * 1000 }]]

  # Set the workload's activity where a file gives it. A tree pin that it leaves out toggles twice
  # in each period of its clock, as if every gate were open.
  set annotated 0
  if { [info exists ::env(CLOCK_REPORT_ACTIVITY)] && $::env(CLOCK_REPORT_ACTIVITY) != "" } {
    namespace eval ::so {}
    source $::env(CLOCK_REPORT_ACTIVITY)
  }
  set defaulted 0
  foreach name [array names tree_clock] {
    foreach pin [get_pins -of_objects [get_cells [string map {\\ {}} $name]]] {
      if { [$pin is_pwr_gnd] || [$pin net] == "NULL" } {
        continue
      }
      set pin_name [string map {\\ {} / .} [get_full_name $pin]]
      if { [info exists ::so::activity($pin_name)] } {
        incr annotated
      } elseif { [get_property $pin direction] == "output" || [string match */CLK [get_full_name $pin]] || [string match */A [get_full_name $pin]] } {
        set_power_activity -pins [list $pin] -activity 2 -duty 0.5 -clock $tree_clock($name)
        incr defaulted
      }
    }
  }

  # Power of the tree's cells, their wires and the clock pins they drive
  array set power {}
  foreach name [array names tree_clock] {
    set inst [get_cells [string map {\\ {}} $name]]
    lassign [sta::instance_power $inst [sta::cmd_scene]] internal switching leakage total
    set key $tree_clock($name)
    set power($key) [expr { ([info exists power($key)] ? $power($key) : 0.0) + $total }]
  }
  report_line ""
  report_line "Clock tree power at the typical corner: the tree cells' internal, switching and leakage power"
  report_line "($annotated tree pins from the workload activity, $defaulted at two toggles a clock period)"
  set sum 0.0
  foreach clock {core_clk link_clk hclk} {
    set value [expr { [info exists power($clock)] ? $power($clock) * 1e3 : 0.0 }]
    set sum [expr { $sum + $value }]
    report_line [format "%-9s %8.3f mW" $clock $value]
  }
  set total [format %.3f $sum]
  report_line "all       $total mW"
  report_line "FIGURE clock_tree_power_mw $total"
}
close $report
