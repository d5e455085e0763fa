# SCAN FLOPS
# Each plain flop becomes the scan flop of the same drive and Vt, with its
# enable on scan_en. The scan inputs are joined after global placement.
source [file join [file dirname [info script]] ../common/scan.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    continue
  }
  set scan_master [$db findMaster SDFH${drive}_${suffix}]
  swap_scan_flop $block $inst $scan_master $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"
