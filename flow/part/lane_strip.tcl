# LANE STRIP
# The strip between the bank groups holds the lanes and the read select. Its
# cells are held to 45% density, so that the rounding change fits in later
# without moving pins, macros or the outline.
set block [ord::get_db_block]
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set strip_bottom [$core yMin]
set strip_top [$core yMax]
set strip_right [$core xMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] < $middle} {
    set strip_bottom [expr {max($strip_bottom, [$box yMax])}]
  } else {
    set strip_top [expr {min($strip_top, [$box yMin])}]
  }
  set strip_right [expr {max($strip_right, [$box xMax])}]
}
set lane_strip [odb::dbBlockage_create $block [$core xMin] $strip_bottom $strip_right $strip_top]
$lane_strip setMaxDensity 45
puts "Lane strip [ord::dbu_to_microns $strip_bottom] to [ord::dbu_to_microns $strip_top] um held to 45%"
