# ECO FILL
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_3_repair.odb eco_3_repair.sdc

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_0_frozen.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
