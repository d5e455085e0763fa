# Synthesis of one level with gatesyn.
# Environment: SYNTH_TOP, SYNTH_FILES, SYNTH_SDC, SYNTH_LIBS (macros last),
# SYNTH_BLACKBOXES, SYNTH_OUT, SYNTH_THREADS.

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# DFFHQx4 has no scan twin, and scan flops and clock gates come only from the
# scan insertion and the RTL.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -dont_use $dont_use $lib
}

# DESIGN
# Registers keep their names and polarity, so that the equivalence check and
# the scan stitching can find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
foreach box [split [string trim [expr {[info exists ::env(SYNTH_BLACKBOXES)] ? $::env(SYNTH_BLACKBOXES) : ""}]]] {
  if {$box ne ""} {
    read_rtl -blackbox $box
  }
}
read_rtl -top $top {*}$::env(SYNTH_FILES)

# A run for the cell count by unit keeps every module, with logic still
# optimised across their borders.
set by_unit [expr {[info exists ::env(SYNTH_BY_UNIT)] && $::env(SYNTH_BY_UNIT) eq "1"}]
if {$by_unit} {
  set_keep_hierarchy -all -across
}
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# SYNTHESIS
# At the balanced goal the estimate met the clock while the placed lanes and
# filters missed it by 150 ps on ripple adders. The speed goal builds faster
# adders for about 2% more area.
synthesize -goal speed -stages $out/stages
write_netlist -flat $out/$top.v

# REPORTS
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
if {$by_unit} {
  report_cell_usage > $out/units.rpt
}
report_design_area > $out/area.rpt
report_checks -path_count 5 > $out/timing.rpt
report_checks -group_path_count 1 -format end > $out/groups.rpt
report_wns > $out/wns.rpt
