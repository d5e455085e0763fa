# PLACED TIMING
# Slow corner only, with wire estimates from placement. The partitions are
# timed by their Liberty views.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_checks -path_delay max -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

# FLOORPLAN FIGURES
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set die [$block getDieArea]
puts [format "die %.3f x %.3f um" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]

set partitions {}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "prach_part"} {
    lappend partitions $inst
  } elseif {![$master isBlock] && ![$master isEndCap] && [$master getType] ne "CORE_WELLTAP"} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  }
}

# channels between stacked partitions of one side
foreach side {R0 MY} {
  set boxes {}
  foreach inst $partitions {
    if {[$inst getOrient] eq $side} {
      lappend boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [$inst getName]]
    }
  }
  set boxes [lsort -integer -index 0 -decreasing $boxes]
  for {set k 1} {$k < [llength $boxes]} {incr k} {
    set upper [lindex $boxes [expr {$k - 1}]]
    set lower [lindex $boxes $k]
    puts [format "channel %s %s-%s %.3f um" $side [lindex $upper 2] [lindex $lower 2] \
      [expr {([lindex $upper 0] - [lindex $lower 1]) / $dbu}]]
  }
}

# spine rows and their use
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + [$box dx] * [$box dy] / $dbu / $dbu}]
}
puts [format "spine rows %.1f um2, cells %.1f um2, utilization %.1f %%" \
  $row_area $cell_area [expr {100.0 * $cell_area / $row_area}]]
