# PORT BUDGETS AT GLOBAL ROUTE
# The port delays count from a register near the mean clock arrival, which
# the SDC picks when it is sourced. The flow's own repair here (skipped with
# SKIP_INCREMENTAL_REPAIR) would run on the SDC as the tree step wrote it;
# it runs here instead, after the SDC has been read again with the routed
# estimate, so that the reference follows global routing's clock arrivals.
# The repair still buys about 5,500 hold buffers here, nearly all on scan
# inputs, whose hold rests on the skew that global routing's clock estimate
# moves (5,525 in top-route-3).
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
