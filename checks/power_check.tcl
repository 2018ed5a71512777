# Idle-to-full power check

set passed 0
set failed 0

proc verdict { ok name detail } {
  if { $ok } {
    puts "PASS $name: $detail"
    incr ::passed
  } else {
    puts "FAIL $name: $detail"
    incr ::failed
  }
}

proc finish {} {
  puts "$::passed passed, $::failed failed"
  exit [expr { $::failed > 0 || $::passed == 0 }]
}

# Run one item, failing it when it cannot run
proc item { name body } {
  if { [catch { uplevel #0 $body } message] } {
    verdict 0 $name "could not run: $message"
    return 0
  }
  return 1
}

# Load the kit's typical views and the layout
set platform "$::env(FLOW_HOME)/platforms/ihp-sg13g2"
set sram_views "$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram"
set layout $::env(POWER_LAYOUT)
if { ![file exists $layout] } {
  verdict 0 layout "no layout at $layout"
  finish
}
set loaded [item layout {
  read_lef "$platform/lef/sg13g2_tech.lef"
  read_lef "$platform/lef/sg13g2_stdcell.lef"
  foreach master {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
    read_lef "$sram_views/lef/$master.lef"
    read_liberty "$sram_views/lib/${master}_typ_1p20V_25C.lib"
  }
  read_liberty "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"
  read_def $layout
  verdict 1 layout "[llength [[ord::get_db_block] getInsts]] instances in $layout"
}]
if { !$loaded } {
  finish
}
set block [ord::get_db_block]

# Count routed signal nets, which tell a final layout from a placed one
set routed 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [$net getWire] != "NULL" } {
    incr routed
  }
}

# Read the constraints, with the tree propagated once it is built
set ::clock_tree_built [expr { $routed > 0 }]
if { ![item constraints {
  read_sdc $::env(POWER_SDC)
  verdict 1 constraints "$::env(POWER_SDC), [llength [all_clocks]] clocks[expr { $::clock_tree_built ? ", propagated" : "" }]"
}] } {
  finish
}

# Take parasitics from the sign-off's SPEF, extract them from a routed layout, or estimate them from placement
set estimate 0
if { ![item parasitics {
  source "$platform/setRC.tcl"
  if { [info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) != "" } {
    read_spef $::env(POWER_SPEF)
    set source "read from $::env(POWER_SPEF)"
  } elseif { $routed > 0 } {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file "$platform/rcx_patterns.rules"
    set source "extracted from $routed routed nets"
  } else {
    estimate_parasitics -placement
    set estimate 1
    set source "estimated from placement, no clock tree built"
  }
  verdict 1 parasitics $source
}] } {
  finish
}

# Read the supply of the typical corner from its Liberty
set volts ""
set handle [open "$platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib"]
while { [gets $handle line] >= 0 } {
  if { [regexp {nom_voltage\s*:\s*([\d.]+)} $line -> volts] } {
    break
  }
}
close $handle

# Return what a command reports, as a string
proc captured { args } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $args } message]
  set text [sta::redirect_string_end]
  if { $status } {
    error $message
  }
  return $text
}

# Return the switching power of the nets that clock ports drive, which no cell's figure holds
proc clock_port_power {} {
  set total 0.0
  foreach clock [all_clocks] {
    foreach port [get_property $clock sources] {
      set rate [lindex [get_property $port activity] 0]
      set text [captured report_net -digits 5 [get_full_name $port]]
      if { ![regexp {Total capacitance:\s*[\d.eE+-]+-([\d.eE+-]+)} $text -> farads] } {
        error "no capacitance reported for [get_full_name $port]"
      }
      set total [expr { $total + 0.5 * $farads * 1e-12 * $::volts * $::volts * $rate }]
    }
  }
  return $total
}

# Return the standard-cell power for one activity file, macros and pads left out
proc cell_power { name saif } {
  captured read_saif -scope $::env(POWER_SCOPE) $saif
  set annotation [captured report_activity_annotation]
  if { ![regexp {saif\s+(\d+)} $annotation -> annotated] || ![regexp {unannotated\s+(\d+)} $annotation -> missing] } {
    error "no annotation count after reading $saif: $annotation"
  }
  set coverage [expr { 100.0 * $annotated / max(1, $annotated + $missing) }]
  verdict [expr { $coverage >= 95.0 }] "$name activity" [format "%d of %d pins from %s (%.1f%%, at least 95)" \
    $annotated [expr { $annotated + $missing }] [file tail $saif] $coverage]
  set report [captured report_power -digits 6]
  foreach group {Sequential Combinational Clock Macro Pad Total} {
    if { ![regexp "\n$group\\s+\\S+\\s+\\S+\\s+\\S+\\s+(\\S+)" $report -> value] } {
      error "report_power has no $group line"
    }
    set power($group) $value
  }
  set ports [clock_port_power]
  set cells [expr { $power(Total) - $power(Macro) - $power(Pad) + $ports }]
  verdict 1 "$name power" [format "%.3f mW in standard cells (sequential %.3f, combinational %.3f, clock %.3f,\
    clock port nets %.3f), macros %.3f mW left out" [expr { 1e3 * $cells }] [expr { 1e3 * $power(Sequential) }] \
    [expr { 1e3 * $power(Combinational) }] [expr { 1e3 * $power(Clock) }] [expr { 1e3 * $ports }] \
    [expr { 1e3 * $power(Macro) }]]
  return $cells
}

# Compare idle with full load
set limit [expr { [info exists ::env(POWER_LIMIT_PCT)] ? $::env(POWER_LIMIT_PCT) : 15.0 }]
if { [item "idle power" { set idle [cell_power idle $::env(POWER_IDLE_SAIF)] }]
     && [item "full-load power" { set full [cell_power full-load $::env(POWER_FULL_SAIF)] }] } {
  set share [expr { 100.0 * $idle / $full }]
  verdict [expr { $full > 0 && $share <= $limit }] "idle share" [format "%.2f%% of full load (limit %.0f%%)%s" \
    $share $limit [expr { $estimate ? ", an estimate from the placed layout" : "" }]]
}

finish
