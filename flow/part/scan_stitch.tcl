# SCAN CHAINS
# Flops are split by clock, then into horizontal bands of equal count, and
# each band is threaded as a snake of 5 um strips. SDFH has only QN, so every
# chain inverts at each stage.
source [file join [file dirname [info script]] ../common/scan.tcl]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set strip [ord::microns_to_dbu 5.0]

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
  }
}
if {[dict size $flops] > $chain_count} {
  error "[dict size $flops] clocks need more than $chain_count scan chains"
}

# Chains per clock, in proportion to its flops, at least one each.
set total 0
dict for {clock insts} $flops {
  incr total [llength $insts]
}
set shares {}
set given 0
dict for {clock insts} $flops {
  set share [expr {max(1, int(floor(double([llength $insts]) * $chain_count / $total)))}]
  dict set shares $clock $share
  incr given $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing [dict map {clock insts} $flops {llength $insts}]] 0]
dict incr shares $largest [expr {$chain_count - $given}]

set chains {}
dict for {clock insts} $flops {
  set placed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    lappend placed [list $inst $x $y]
  }
  set placed [lsort -integer -index 2 $placed]
  set bands [dict get $shares $clock]
  set per_band [expr {int(ceil(double([llength $placed]) / $bands))}]
  for {set band 0} {$band < $bands} {incr band} {
    set members [lrange $placed [expr {$band * $per_band}] [expr {($band + 1) * $per_band - 1}]]
    # The last strip runs west to east, so that the chain ends at the east
    # edge beside its scan_out pin.
    set last_row [expr {[lindex $members end 2] / $strip}]
    set ordered {}
    foreach member $members {
      lassign $member inst x y
      set row [expr {$y / $strip}]
      set key [expr {($last_row - $row) % 2 ? -$x : $x}]
      lappend ordered [list $inst $row $key]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    lappend chains [lmap member $ordered {lindex $member 0}]
  }
}

# Scan ports in chain order; a port without a net gets one of its own name.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

set dropped {}
set index 0
foreach chain $chains {
  set previous [port_net $block "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  set out [$block findBTerm "scan_out\[$index\]"]
  set tied [$out getNet]
  if {$tied ne "NULL"} {
    $out disconnect
    lappend dropped $tied
  }
  $out connect $previous
  puts "Scan chain $index: [llength $chain] flops"
  incr index
}

# The constant drivers that the scan outputs had in the netlist go.
foreach net [lsort -unique $dropped] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $net
  }
}
