source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
lassign [dict get $geometry spine] spine_x0 spine_x1
set block [ord::get_db_block]

# EDGES
# Clocks, resets, results and AHB leave on the north edge and samples and
# scan on the south edge, both within the spine.
set north {}
set south {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(smp[0-9]+_|scan_|test_mode)} $name]} {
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
