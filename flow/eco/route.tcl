# ECO DETAILED ROUTE
# Only the nets that the ECO touched have guides without wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_1_netlist.odb eco_1_netlist.sdc
set_propagated_clock [all_clocks]

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_2_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args

# Rerouted long nets can break the antenna rule again.
set rounds 0
while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_2_antennas.log

orfs_write_db $::env(RESULTS_DIR)/eco_2_route.odb
write_sdc $::env(RESULTS_DIR)/eco_2_route.sdc
