# SLACK AT GLOBAL ROUTE
estimate_parasitics -global_routing
source $::env(TOP_FLOW_DIR)/clock_report.tcl
