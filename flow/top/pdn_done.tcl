# GRID OBSTRUCTIONS
# The M5 and M6 obstructions that kept the grid's straps off the partitions
# go, so that the router can use the reserved M6 tracks over them.
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "prach_part"} {
    continue
  }
  set part_box [$inst getBBox]
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] in {M5 M6} && [$box xMin] == [$part_box xMin] && [$box yMin] == [$part_box yMin] \
        && [$box xMax] == [$part_box xMax] && [$box yMax] == [$part_box yMax]} {
      odb::dbObstruction_destroy $obstruction
      incr removed
    }
  }
}
puts "Removed $removed grid obstructions over the partitions"
