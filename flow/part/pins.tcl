# PINS
# Every port faces the spine on the east edge. Results leave towards the
# north end of the spine and samples arrive from the south end.
set block [ord::get_db_block]
set die_top [ord::dbu_to_microns [[$block getDieArea] yMax]]

proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

set north [ports_matching $block {res_* sts_flags*}]
set middle [ports_matching $block {clk rst_n part_id* scan_en test_mode}]
set broadcast [ports_matching $block {bc_* cfg_*}]
set south [ports_matching $block {smp_* scan_in*}]

set_io_pin_constraint -pin_names $north -region right:[expr {0.72 * $die_top}]-[expr {0.98 * $die_top}]
set_io_pin_constraint -pin_names $broadcast -region right:[expr {0.52 * $die_top}]-[expr {0.72 * $die_top}]
set_io_pin_constraint -pin_names $middle -region right:[expr {0.46 * $die_top}]-[expr {0.52 * $die_top}]
set_io_pin_constraint -pin_names $south -region right:[expr {0.02 * $die_top}]-[expr {0.46 * $die_top}]

# Chain k threads the k-th band of flops from the south edge and ends at its
# east side, so its scan output stands at the height of that band. The scan
# inputs stay in the south group, whose wire keeps them clear of hold.
set chains [llength [ports_matching $block {scan_out*}]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set low [expr {(0.02 + 0.96 * $chain / $chains) * $die_top}]
  set high [expr {(0.02 + 0.96 * ($chain + 1) / $chains) * $die_top}]
  set_io_pin_constraint -pin_names [list "scan_out\[$chain\]"] -region right:$low-$high
}

place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks
