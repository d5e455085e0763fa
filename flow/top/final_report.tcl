# SLACK WITH EXTRACTED PARASITICS
# The stock report reads the SPEF once for both corners, which leaves the
# fast corner's hold a few ps off. It is read again for each corner.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source $::env(TOP_FLOW_DIR)/clock_report.tcl
report_checks -path_delay max -group_path_count 1 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 1 -format full_clock_expanded -digits 1
report_design_area
