# PORT BUDGETS AT GLOBAL ROUTE
# The port delays count from the registers' mean clock arrival, which the SDC
# reads when it is sourced. The flow's own repair here would time the ports
# against the arrivals of the tree step, while global routing prices the
# clock wires longer: input paths then looked short of hold by that much and
# took thousands of hold buffers (6,165 in one build) that missed setup at
# sign-off. The flow's repair is skipped (SKIP_INCREMENTAL_REPAIR) and runs
# here once the SDC has been read again with the routed estimate.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# SLACK AT GLOBAL ROUTE
estimate_parasitics -global_routing
source $::env(TOP_FLOW_DIR)/clock_report.tcl
