# Hand-off view corners and helpers

# Name each corner's cell and SRAM Liberty and its capacitance scale
# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs at -55 C. The extraction rules
# are nominal only, so max and min RC are made by scaling the capacitance by 1.12 and 0.88.
set view_corners {
  slow    {cells slow_1p08V_125C sram slow_1p08V_125C capacitance 1.12}
  typical {cells typ_1p20V_25C   sram typ_1p20V_25C   capacitance 1}
  fast    {cells fast_1p32V_m40C sram fast_1p32V_m55C capacitance 0.88}
}

# List the Liberty files of a corner
# The flow and the sign-off take the cell library from the flow platform's folder, which holds another
# revision than the kit's, and the SRAMs from the kit. The views do the same, so that their timing is
# the sign-off's.
proc corner_libraries {corner} {
  set corner [dict get $::view_corners $corner]
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  set libraries [list $platform/sg13g2_stdcell_[dict get $corner cells].lib]
  foreach macro $::env(VIEW_MACROS) {
    lappend libraries $views/sg13g2_sram/lib/${macro}_[dict get $corner sram].lib
  }
  return $libraries
}

# Read the Liberty files of each corner
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach library [corner_libraries $corner] {
      read_liberty -corner $corner $library
    }
  }
}

# Link the netlist view to the kit's abstracts
proc read_netlist_view {} {
  set views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
  read_lef $views/sg13g2_stdcell/lef/sg13g2_tech.lef
  read_lef $views/sg13g2_stdcell/lef/sg13g2_stdcell.lef
  foreach macro $::env(VIEW_MACROS) {
    read_lef $views/sg13g2_sram/lef/$macro.lef
  }
  read_verilog $::env(VIEW_DIR)/$::env(VIEW_TOP).v
  link_design $::env(VIEW_TOP)
}

# Name the SPEF view of a corner
proc corner_spef {corner} {
  return $::env(VIEW_DIR)/$::env(VIEW_TOP)_$corner.spef
}

# Count a check and tell its outcome
set failures 0

proc check {passed text} {
  if {$passed} {
    puts "check: $text: ok"
  } else {
    puts "check: $text: FAILED"
    incr ::failures
  }
}
