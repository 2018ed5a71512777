# Layout export for sign-off and equivalence

read_db $::env(LAYOUT_DB)
write_def $::env(LAYOUT_DEF)
write_verilog $::env(LAYOUT_NETLIST)
puts "export: $::env(LAYOUT_DB) written as $::env(LAYOUT_DEF) and $::env(LAYOUT_NETLIST)"
