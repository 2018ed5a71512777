# Final timing and clock report

# Read the extracted parasitics into each corner, because the flow's own report reads them once
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report setup and hold at each corner
set timing_report $::env(REPORTS_DIR)/6_timing.rpt
file delete $timing_report
foreach corner {slow fast} {
  foreach side {max min} {
    report_checks -path_delay $side -corner $corner -format slack_only >> $timing_report
    report_checks -path_delay $side -corner $corner -group_path_count 5 -format end >> $timing_report
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_report

set ::clock_report_file $::env(REPORTS_DIR)/6_clock_tree.rpt
source [file join [file dirname [info script]] clock_report.tcl]
