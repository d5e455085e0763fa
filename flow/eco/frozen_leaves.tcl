# LEAVES OF THE FROZEN CONES
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_frozen.odb eco_0_frozen.sdc
source [file join [file dirname [info script]] cones.tcl]

set out [open $::env(RESULTS_DIR)/eco_frozen_leaves.txt w]
foreach root [eco_roots [ord::get_db_block]] {
  lassign $root inst pin net
  puts $out [list $inst $pin [expr {$net eq "NULL" ? {} : [eco_leaves $net]}]]
}
close $out
