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

# SLEW ON THE TEST NETS
# Case analysis is lifted as for the repair at global route, so that slew
# on the test_mode and scan_en nets is read as sign-off reads it.
unset_case_analysis [get_ports {test_mode scan_en}]
report_check_types -max_slew -corner slow -digits 1
foreach pin [get_pins {u_part*/test_mode u_part*/scan_en}] {
  report_slews -corner slow $pin
}
