# Congestion picture

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

# Read the views and the layout
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_lef $srams/$macro.lef
}
read_def $::env(LAYOUT_DEF)

# Route globally with the flow's layers and adjustments, since the DEF carries no global routes
set ::env(MIN_ROUTING_LAYER) Metal2
set ::env(MAX_ROUTING_LAYER) Metal5
source [file join [file dirname [info script]] routing_layers.tcl]
puts "picture: routing globally, which takes several minutes"
global_route -allow_congestion -congestion_iterations 10 -verbose

# Draw the routing congestion over the cells, without the grid's straps and the wires
gui::set_heatmap Routing ShowLegend 1
save_image -resolution 3.6 \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} \
  -display_option {{Heat Maps/Routing Congestion} true} $::env(CONGESTION_PICTURE)
puts "picture: wrote $::env(CONGESTION_PICTURE)"
