# PORT BUDGETS AT GLOBAL ROUTE
# The port delays count from a register near the mean clock arrival, which
# the SDC picks when it is sourced. The flow's own repair here (skipped with
# SKIP_INCREMENTAL_REPAIR) would run on the SDC as the tree step wrote it;
# it runs here instead, after the SDC has been read again with the routed
# estimate, so that the reference follows global routing's clock arrivals.
# Global routing's clock estimate moves the skew between leaves, which cost
# 4,000 to 5,500 hold buffers here while the scan chains crossed leaves at
# nearly every flop. With the chains along the tree it buys about 2,000,
# most of them on data pins and about a hundred on scan inputs.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ELECTRICAL REPAIR
# The flow's timer gives a net that case analysis holds constant no
# transition from its driver, where sign-off's takes the driver's full
# transition in every mode. The test_mode and scan_en nets were therefore
# never repaired, and u_part7/test_mode met its limit of 270.0 ps at
# sign-off by 0.3 ps. Case analysis on both ports is lifted for this repair,
# and the SDC is read again after it.
unset_case_analysis [get_ports {test_mode scan_en}]
repair_design_helper
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing

# PORT HOLD MARGIN
# Flat timing takes the ports' reference over both levels' registers, which
# at FF sat 11.6 ps before the top's own in top-route-3 and read a result
# input's hold at -9.0 ps where the top's sign-off read +2.7 ps. The input
# ports' minimum delays are taken 15 ps earlier for this repair only, and
# the SDC is read again after it, so that the written constraints keep their
# own values.
set port_hold_margin 15.0
set_input_delay {*}$core -min -$port_hold_margin [concat $sample_ports $result_inputs $test_inputs]
set_input_delay {*}$ahb -min -$port_hold_margin [concat $ahb_inputs $ahb_test_inputs]
repair_timing_helper
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement -verbose

# SLACK AT GLOBAL ROUTE
estimate_parasitics -global_routing
source $::env(TOP_FLOW_DIR)/clock_report.tcl
