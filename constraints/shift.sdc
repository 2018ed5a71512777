# Scan shift mode constraints

source /opt/signoff/sdc.tcl

# Clocks
# The tester drives each clock at 25 MHz. No chain crosses a domain, so the crossings keep their functional bounds
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.4 [get_clocks core_clk]
set_clock_uncertainty -hold 0.04 [get_clocks core_clk]

create_clock -name link_clk -period 40.0 [get_ports link_clk]
set_clock_uncertainty -setup 0.4 [get_clocks link_clk]
set_clock_uncertainty -hold 0.04 [get_clocks link_clk]

create_clock -name hclk -period 40.0 [get_ports hclk]
set_clock_uncertainty -setup 0.4 [get_clocks hclk]
set_clock_uncertainty -hold 0.04 [get_clocks hclk]

# Propagate the built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift every chain
set_case_analysis 1 [get_ports scan_en]
# Bypass the reset synchronizers and hold the SRAMs off, as the tester does through shift
set_case_analysis 1 [get_ports test_mode]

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
# The tester, like the fabric, releases hresetn synchronously to hclk, so it is an AHB input: recovery and
# removal at the AHB flops are timed against the built tree under the shift budget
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
set_input_delay {*}$outside -max 16.0 $host_inputs
set_input_delay {*}$outside -min 0.0 $host_inputs
set_output_delay {*}$outside -max 16.0 $host_outputs
set_output_delay {*}$outside -min 0.0 $host_outputs

# core_clk: scan chains 0 to 5
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]}]

# link_clk: frame ports
set outside [at_mean_arrival link_clk]
set_input_delay {*}$outside -max 16.0 $frame_inputs
set_input_delay {*}$outside -min 0.0 $frame_inputs
set_output_delay {*}$outside -max 16.0 $frame_outputs
set_output_delay {*}$outside -min 0.0 $frame_outputs

# link_clk: scan chain 6
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[6]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[6]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[6]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[6]}]

# hclk: AHB-Lite
set outside [at_mean_arrival hclk]
set_input_delay {*}$outside -max 16.0 $ahb_inputs
set_input_delay {*}$outside -min 0.0 $ahb_inputs
set_output_delay {*}$outside -max 16.0 $ahb_outputs
set_output_delay {*}$outside -min 0.0 $ahb_outputs
set_input_delay {*}$outside -max 16.0 $ahb_reset
set_input_delay {*}$outside -min 0.0 $ahb_reset

# hclk: scan chain 7
set_input_delay {*}$outside -max 16.0 [get_ports {scan_in[7]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[7]}]
set_output_delay {*}$outside -max 16.0 [get_ports {scan_out[7]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[7]}]

# Asynchronous resets
# test_mode takes core_rst_n past its synchronizer to the clear pins, and the tester holds it inactive through shift, so its path is only bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports core_rst_n]
# Removal is left to the tester, which releases the reset long before the first shift edge
set_false_path -hold -from [get_ports core_rst_n]
# test_mode takes link_rst_n past its synchronizer to the clear pins, and the tester holds it inactive through shift, so its path is only bounded
set_max_delay 7.0 -ignore_clock_latency -from [get_ports link_rst_n]
# Removal is left to the tester, which releases the reset long before the first shift edge
set_false_path -hold -from [get_ports link_rst_n]

# Crossings
# Functional paths between domains carry nothing while the chains shift, and the trees of the three
# clocks differ by up to 2 ns, so these paths keep the functional bound without a hold check
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks link_clk]
# No hold relation is needed between domains through shift
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks link_clk]
# Functional link_clk to core_clk paths keep their bound through shift
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks link_clk] -to [get_clocks core_clk]
# No hold relation is needed between domains through shift
set_false_path -hold -from [get_clocks link_clk] -to [get_clocks core_clk]
# Functional hclk to core_clk paths keep their bound through shift
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
# No hold relation is needed between domains through shift
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]
# Functional core_clk to hclk paths keep their bound through shift
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
# No hold relation is needed between domains through shift
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
