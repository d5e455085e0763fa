source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
lassign [dict get $geometry spine] spine_x0 spine_x1
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]

# Cells of a region are held to at most this density, and a region is never
# shorter than the minimum, so that the port logic keeps room to be repaired.
set region_density 0.4
set region_min_height 15.0

proc fence_spine_end {name patterns end} {
  upvar block block dbu dbu spine_x0 spine_x0 spine_x1 spine_x1 core_y0 core_y0 core_y1 core_y1
  upvar region_density region_density region_min_height region_min_height

  set members {}
  set area 0.0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend members $inst
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
        break
      }
    }
  }
  if {[llength $members] == 0} {
    utl::error FLW 905 "Region $name matches no cell."
  }

  set height [expr {max($region_min_height, $area / $region_density / ($spine_x1 - $spine_x0))}]
  if {$end eq "north"} {
    set y0 [expr {$core_y1 - $height}]
    set y1 $core_y1
  } else {
    set y0 $core_y0
    set y1 [expr {$core_y0 + $height}]
  }

  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($spine_x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($spine_x1 * $dbu)}] [expr {round($y1 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "Region %s: %d cells, %.1f um2, %.1f um of spine at the %s end" \
    $name [llength $members] $area $height $end]
}

# SPINE ENDS
# The AHB register file and the result stream's skid buffer stay at the north
# end, next to their pins. Placed by wire length alone they move to the middle
# of the spine, where the round robin and the table logic pull them.
fence_spine_end north_end {u_ahb_regs.* u_res_collect.u_north_slice.*} north

# The input registers of all eight sample streams stay at the south end.
fence_spine_end south_end {u_smp_pipe.edge_*} south
