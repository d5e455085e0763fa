proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-6) * $step}]
}

proc snap_down {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

# Every hook takes its positions from here, so that the die, the partitions,
# the spine and the pins agree with the partition outline.
proc top_geometry {} {
  set db [ord::get_db]
  set tech [$db getTech]
  set dbu [$tech getDbUnitsPerMicron]

  set part [$db findMaster prach_part]
  if {$part eq "NULL"} {
    utl::error FLW 901 "No LEF view of prach_part is loaded."
  }
  set part_w [expr {double([$part getWidth]) / $dbu}]
  set part_h [expr {double([$part getHeight]) / $dbu}]
  set table [$db findMaster fakeram7_2048x39]
  set table_w [expr {double([$table getWidth]) / $dbu}]
  set table_h [expr {double([$table getHeight]) / $dbu}]

  foreach lib [$db getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} {
      break
    }
  }
  set site_w [expr {double([$site getWidth]) / $dbu}]
  set row_h [expr {double([$site getHeight]) / $dbu}]

  # Partitions and tables sit on a 0.192 um grid in y. That is three M6
  # tracks and four M4 tracks, so the reserved M6 tracks and the partition
  # pins land on the top's own tracks in every copy.
  set grid_y 0.192

  set margin $::env(CORE_MARGIN)
  set core_x0 [snap_up $margin $site_w]
  set core_y0 [snap_up $margin $row_h]
  set core_w [snap_up [expr {2 * $part_w + $::env(SPINE_WIDTH)}] $site_w]
  set pair_pitch [snap_down [expr {$part_h + $::env(PAIR_CHANNEL)}] $grid_y]
  set core_h [snap_up [expr {3 * $pair_pitch + $part_h + $grid_y}] $row_h]
  set core_x1 [expr {$core_x0 + $core_w}]
  set core_y1 [expr {$core_y0 + $core_h}]
  set die_x1 [snap_up [expr {$core_x1 + $margin}] $site_w]
  set die_y1 [snap_up [expr {$core_y1 + $margin}] $row_h]

  # pairs from the north
  set west_x $core_x0
  set east_x [expr {$core_x1 - $part_w}]
  set north_y [snap_down [expr {$core_y1 - $part_h}] $grid_y]
  set pair_y {}
  for {set k 0} {$k < 4} {incr k} {
    lappend pair_y [expr {$north_y - $k * $pair_pitch}]
  }

  # Tables are stacked about the channel between pairs 1 and 2, close to
  # the east side of the spine with their pins facing west. The clearance
  # left east of them carries the vias down to the east partitions' pins.
  set middle_y [expr {([lindex $pair_y 1] + [lindex $pair_y 2] + $part_h) / 2.0}]
  set table_x [expr {$core_x0 + [snap_down [expr {$east_x - $::env(TABLE_CLEARANCE) - $table_w - $core_x0}] $site_w]}]
  set table0_y [snap_up [expr {$middle_y + $::env(TABLE_GAP) / 2.0}] $grid_y]
  set table1_y [snap_down [expr {$middle_y - $::env(TABLE_GAP) / 2.0 - $table_h}] $grid_y]

  return [dict create \
    part_w $part_w part_h $part_h table_w $table_w table_h $table_h \
    die [lmap value [list 0 0 $die_x1 $die_y1] {format %.3f $value}] \
    core [lmap value [list $core_x0 $core_y0 $core_x1 $core_y1] {format %.3f $value}] \
    pair_pitch $pair_pitch pair_y $pair_y west_x $west_x east_x $east_x \
    spine [list [expr {$west_x + $part_w}] $east_x] \
    table_x $table_x table0_y $table0_y table1_y $table1_y]
}
