# Extracted parasitics at the slow and fast corners

# Give every cut layer the technology LEF's resistance again, for extraction and estimates
# The platform's RC settings set 2 ohm on each via, a tenth of the LEF's 20. An extraction after them read
# long nets at about half the resistance that the sign-off finds, so slews near the limit passed here
# and failed there.
proc set_kit_via_resistance {tech_lef {estimates 1}} {
  set tech [ord::get_db_tech]
  set channel [open $tech_lef r]
  set layer ""
  while {[gets $channel line] >= 0} {
    regsub {#.*} $line {} line
    if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
      set layer $name
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
    } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
      set db_layer [$tech findLayer $layer]
      if {$db_layer ne "NULL" && [$db_layer getType] eq "CUT"} {
        $db_layer setResistance $ohms
        set below [$db_layer getLowerLayer]
        if {$estimates && $below ne "NULL" && [$below getType] eq "ROUTING"} {
          set_layer_rc -via $layer -resistance [expr {$ohms / [sta::unit_scale resistance]}]
        }
      }
    }
  }
  close $channel
}

# Read max RC at the slow corner and min RC at the fast one
# The rules are nominal only, so the capacitance is scaled by 1.12 and 0.88 through the SPEF's
# capacitance unit, as the sign-off does. SPEF files given as slow_spef and fast_spef are read as they
# are in place of an extraction.
proc read_corner_parasitics {name {slow_spef ""} {fast_spef ""}} {
  if {$slow_spef ne ""} {
    read_spef -corner slow $slow_spef
    read_spef -corner fast $fast_spef
    return
  }

  set nominal $::env(RESULTS_DIR)/6_0_${name}_nominal.spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $nominal

  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(RESULTS_DIR)/6_0_${name}_$corner.spef
    write_scaled_spef $nominal $scale $scaled
    read_spef -corner $corner $scaled
  }
}

# Copy a nominal SPEF with its capacitance unit scaled
proc write_scaled_spef {nominal scale scaled} {
  set channel [open $nominal r]
  set text [read $channel]
  close $channel
  if {![regsub {\*C_UNIT 1 PF} $text "*C_UNIT $scale PF" scaled_text]} {
    error "$nominal has no capacitance unit of 1 PF to scale"
  }
  set channel [open $scaled w]
  puts -nonewline $channel $scaled_text
  close $channel
}
