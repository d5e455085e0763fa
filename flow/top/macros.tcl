source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
set block [ord::get_db_block]

# PARTITIONS
# Pair k holds u_part(2k) on the west, R0, and u_part(2k+1) on the east,
# mirrored (MY), so that both port edges face the spine.
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "prach_part"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 8} {
  utl::error FLW 902 "Expected 8 partitions, found [llength $partitions]."
}
foreach inst $partitions {
  if {![regexp {u_part([0-9]+)$} [$inst getName] -> number]} {
    utl::error FLW 903 "Partition [$inst getName] has no number in its name."
  }
  set pair [expr {$number / 2}]
  set y [lindex [dict get $geometry pair_y] $pair]
  if {$number % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list [dict get $geometry west_x] $y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list [dict get $geometry east_x] $y] -orientation MY
  }
  $inst setPlacementStatus FIRM
}

# TABLE MACROS
# u_tbl0 (even entries) is north of u_tbl1 (odd entries).
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_2048x39"} {
    continue
  }
  if {[string match {*u_tbl0*} [$inst getName]]} {
    set y [dict get $geometry table0_y]
  } else {
    set y [dict get $geometry table1_y]
  }
  place_macro -macro_name [$inst getName] -location [list [dict get $geometry table_x] $y] -orientation R0
  $inst setPlacementStatus FIRM
}

# ROWS
# Rows are kept to the spine. The channels between stacked partitions then
# hold only wiring, and no short row outside the spine needs taps.
lassign [dict get $geometry spine] spine_x0 spine_x1
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set spine_x0 [expr {round($spine_x0 * $dbu)}]
set spine_x1 [expr {round($spine_x1 * $dbu)}]
foreach row [$block getRows] {
  set site [$row getSite]
  set site_w [$site getWidth]
  lassign [$row getOrigin] x y
  set name [$row getName]
  set orient [$row getOrient]
  set first [expr {int(ceil(double($spine_x0 - $x) / $site_w))}]
  set count [expr {int(floor(double($spine_x1 - $x) / $site_w)) - $first}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site [expr {$x + $first * $site_w}] $y $orient HORIZONTAL $count $site_w
}

# REPORT
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "%-32s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
