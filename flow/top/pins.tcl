source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
lassign [dict get $geometry spine] spine_x0 spine_x1
set block [ord::get_db_block]

# EDGES
# Clocks, resets, results and AHB leave on the north edge and samples and
# test controls on the south edge, both within the spine. The scan ports of
# the northern half of the chains are on the north edge, because a chain's
# ports must lie near its partitions: from a partition's scan output to the
# port the wire has only the test budget less the partition's own latency.
set north {}
set south {}
set chains $::env(SCAN_CHAINS)
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^scan_(in|out)\[([0-9]+)\]$} $name -> direction chain]} {
    if {$chain < $chains / 2} {
      lappend south $name
    } else {
      lappend north $name
    }
  } elseif {[regexp {^(smp[0-9]+_|scan_en|test_mode)} $name]} {
    lappend south $name
  } elseif {[regexp {^(clk|rst_n|hclk|hresetn|res_|h|irq)} $name]} {
    lappend north $name
  } else {
    utl::error FLW 904 "Top port $name has no edge."
  }
}

set_io_pin_constraint -pin_names $north -region [format "top:%.3f-%.3f" $spine_x0 $spine_x1]
set_io_pin_constraint -pin_names $south -region [format "bottom:%.3f-%.3f" $spine_x0 $spine_x1]
puts "Top pins: [llength $north] north, [llength $south] south, spine $spine_x0 to $spine_x1"
