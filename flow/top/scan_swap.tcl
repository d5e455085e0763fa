# SCAN FLOPS
# Every plain flop of the top becomes the scan flop of the same drive and Vt,
# with its enable on scan_en. The reset synchronizers' flops have an
# asynchronous clear and no scan twin, so they stay as they are.
source [file join [file dirname [info script]] ../common/scan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_${vt}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "No scan flop SDFH${drive}_${vt} for [$inst getName]."
  }
  swap_scan_flop $block $inst $scan_master $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"
