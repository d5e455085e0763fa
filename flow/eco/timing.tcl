# TIMING OF ONE STAGE
# ECO_TIMING_ODB names a database in the ECO's results folder.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_TIMING_ODB) eco_0_frozen.sdc
source [file join [file dirname [info script]] report.tcl]
eco_report [file rootname $::env(ECO_TIMING_ODB)]
