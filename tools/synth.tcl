# Synthesis script for gatesyn

set out $::env(SYNTH_DIR)
set top $::env(SYNTH_TOP)
file mkdir $out $out/reports

# Take the RTL list from the design description
set channel [open $::env(DESIGN_JSON) r]
set design [read $channel]
close $channel
if {![regexp {"files"\s*:\s*\[([^\]]*)\]} $design -> listed]} {
  error "no \"files\" list in $::env(DESIGN_JSON)"
}
set sources [regexp -all -inline {"[^"]+"} $listed]
set sources [lmap source $sources { string trim $source {"} }]
puts "synth: $top with SEQUENCERS=$::env(SEQUENCERS), [llength $sources] source files"

set_thread_count $::env(SYNTH_THREADS)

# Read the slow corner, cells first
set cells $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $cells/lef/sg13g2_tech.lef

# Keep layout's barred cells out
set_dont_use {sg13g2_sighold sg13g2_dfrbp_2}
set_tie_cells -per_port -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register under its RTL name and polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate register banks that share an enable
if {$::env(CLOCK_GATE_CELL) ne ""} {
  set_clock_gating -cells $::env(CLOCK_GATE_CELL)
}

# Read the RTL
read_rtl -top $top -parameter SEQUENCERS=$::env(SEQUENCERS) -ignore_assertions {*}$sources

# Keep the instantiated unit clock gates, also those whose enable is constant
set unit_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "synth: [llength $unit_gates] unit clock gates kept"
set_dont_touch $unit_gates

read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SYNTH_SDC)

# Build, keeping the stages for equivalence
file delete -force $out/hints
synthesize -stages $out/hints
write_hints $out/hints

# Reports and netlist
report_results > $out/reports/results.txt
report_cell_usage > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/paths.txt
write_register_record -flat $out/reports/registers.tsv
write_netlist $out/$top.v
puts "synth: wrote $out/$top.v"
