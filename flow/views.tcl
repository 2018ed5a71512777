# Hand-off layout views

source [file join [file dirname [info script]] view_common.tcl]

set top $::env(VIEW_TOP)
set out $::env(VIEW_DIR)

read_db $::env(VIEW_DB)

# Write the abstract and the netlist
write_abstract_lef -bloat_occupied_layers $out/$top.lef
write_verilog $out/$top.v
puts "views: wrote $out/$top.lef and $out/$top.v"

# Extract the routed wires at nominal RC, with the technology LEF's via resistance as the sign-off does
source [file join [file dirname [info script]] corner_parasitics.tcl]
set_kit_via_resistance $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef 0
set nominal $out/$top.nominal.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $nominal

# Scale the capacitance unit for each corner
dict for {corner settings} $view_corners {
  set scale [dict get $settings capacitance]
  write_scaled_spef $nominal $scale [corner_spef $corner]
  puts "views: wrote [corner_spef $corner], capacitance times $scale"
}
file delete $nominal
