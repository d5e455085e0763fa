# LANE STRIP
# The strip's density limit has done its work in global placement. The
# detailed placer takes it for a hard blockage over the taps, so it goes.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

source $::env(PART_FLOW)/read_registers.tcl
source $::env(PART_FLOW)/scan_stitch.tcl
