# Antenna repair after global routing

# Protect every gate whose net comes within 30% of the antenna ratio, since detailed routing
# lengthens some wires past their guides
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_1_grt_antennas.log

write_def $::env(RESULTS_DIR)/5_1_grt.def
