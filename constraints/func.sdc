# Functional mode constraints

source /opt/signoff/sdc.tcl

# Clocks
create_clock -name core_clk -period 7.142 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.04 [get_clocks core_clk]

create_clock -name link_clk -period 13.333 [get_ports link_clk]
set_clock_uncertainty -setup 0.4 [get_clocks link_clk]
set_clock_uncertainty -hold 0.04 [get_clocks link_clk]

create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.04 [get_clocks hclk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold scan shift off in functional operation, and keep the reset synchronizers and SRAM enables on
# their functional path. The layout flow sets scan_shift_timed and leaves both free, so that it also
# repairs the shift paths' hold, the slew of the test_mode net and the reset pins' paths through the
# synchronizers' bypass, which shift mode bounds at 7.0 ns.
if {![info exists ::scan_shift_timed]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Transition limit
set_max_transition 1.0 [current_design]

# Port groups
set host_inputs [get_ports {cmd_valid cmd_data[*] cpl_ready}]
set host_outputs [get_ports {cmd_ready cpl_valid cpl_data[*]}]
set frame_inputs [get_ports {rx_valid[*] rx_last[*] rx_data[*] tx_ready[*]}]
set frame_outputs [get_ports {rx_ready[*] tx_valid[*] tx_last[*] tx_data[*]}]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hburst[*] hprot[*] hwdata[*] hready}]
# The fabric releases hresetn synchronously to hclk, so it is an AHB input: recovery and removal at the
# AHB flops are timed against the built tree under the AHB budget
set ahb_reset [get_ports hresetn]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*]}]
set control_inputs [get_ports {core_clk link_clk hclk core_rst_n link_rst_n hresetn scan_en test_mode scan_in[*]}]

# Loads
set_load 0.020 $host_outputs
set_load 0.010 $frame_outputs
set_load 0.015 $ahb_outputs
set_load 0.010 [get_ports {scan_out[*]}]

# Drivers, left out where the block's timing views are written, so that no arc of a view counts a driver
if {![info exists ::timing_view]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $host_inputs
  set_driving_cell -lib_cell sg13g2_buf_2 -pin X $frame_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $ahb_inputs
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X $control_inputs
}

# core_clk: host ports
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max 3.6 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 3.6 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# core_clk: scan chains 0 to 5
set_input_delay {*}$outside -max 3.6 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$outside -max 3.6 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# link_clk: frame ports
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 5.3 $frame_inputs
set_input_delay {*}$outside -min 0.0 $frame_inputs
set_output_delay {*}$outside -max 5.3 $frame_outputs
set_output_delay {*}$outside -min 0.0 $frame_outputs

# link_clk: scan chain 6
set_input_delay {*}$outside -max 3.6 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 3.6 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]

# hclk: AHB-Lite
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 4.5 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 4.5 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs
set_input_delay {*}$outside -max 4.5 $ahb_reset
set_input_delay {*}$outside -min 0.0 $ahb_reset

# hclk: scan chain 7
set_input_delay {*}$outside -max 3.6 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 3.6 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# core_rst_n asserts at once and is released through its synchronizer, so only its path to the clear pins is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is met by the synchronizer's release, not by the pin
set_false_path -hold -from [get_ports core_rst_n]
# link_rst_n asserts at once and is released through its synchronizer, so only its path to the clear pins is bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports link_rst_n]
# Removal is met by the synchronizer's release, not by the pin
set_false_path -hold -from [get_ports link_rst_n]

# Crossings
# Gray pointers and reset state pass core_clk to link_clk through two-flop synchronizers, so the path is bounded, not timed
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# No hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# Gray pointers and reset state pass link_clk to core_clk through two-flop synchronizers, so the path is bounded, not timed
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# No hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# The AHB request, with its held address and data, passes hclk to core_clk behind a synchronizer
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# No hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# The AHB acknowledge, with its held read data, passes core_clk to hclk behind a synchronizer
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# No hold relation exists between unrelated clocks
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
