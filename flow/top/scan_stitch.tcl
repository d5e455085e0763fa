# SCAN CHAINS
# Chains are given to the clocks in proportion to their scan flops, counting
# each partition chain as PART_SCAN_LENGTH flops of the clock at the
# partition's clk pin. Within a clock, chain k takes the k-th band of top
# flops and the k-th share of partition chains, both counted from the south.
# SDFH has only QN, so every chain inverts at each top flop.
source [file join [file dirname [info script]] ../common/scan.tcl]
set block [ord::get_db_block]
set chain_count $::env(SCAN_CHAINS)
set part_length $::env(PART_SCAN_LENGTH)
set strip [ord::microns_to_dbu 5.0]

# top flops and partition chains by clock
set flops {}
set segments {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    dict lappend flops [clock_root [[$inst findITerm CLK] getNet]] $inst
  } elseif {[$master getName] eq "prach_part"} {
    set clock [clock_root [[$inst findITerm clk] getNet]]
    foreach mterm [$master getMTerms] {
      if {[regexp {^scan_in\[([0-9]+)\]$} [$mterm getName] -> index]} {
        set y [[[$inst findITerm [$mterm getName]] getBBox] yCenter]
        dict lappend segments $clock [list $inst $index $y]
      }
    }
  }
}
set clocks [lsort -unique [concat [dict keys $flops] [dict keys $segments]]]
if {[llength $clocks] > $chain_count} {
  utl::error FLW 912 "[llength $clocks] clocks need more than $chain_count scan chains."
}

# chains per clock
set weights {}
set total 0
foreach clock $clocks {
  set flop_count [expr {[dict exists $flops $clock] ? [llength [dict get $flops $clock]] : 0}]
  set segment_count [expr {[dict exists $segments $clock] ? [llength [dict get $segments $clock]] : 0}]
  dict set weights $clock [expr {$flop_count + $part_length * $segment_count}]
  incr total [dict get $weights $clock]
}
set shares {}
set given 0
foreach clock $clocks {
  set share [expr {max(1, int(floor(double([dict get $weights $clock]) * $chain_count / $total)))}]
  dict set shares $clock $share
  incr given $share
}
set heaviest [lindex [lsort -stride 2 -index 1 -integer -decreasing $weights] 0]
dict incr shares $heaviest [expr {$chain_count - $given}]

# Top flops of one band, threaded as a snake of 5 um strips from the south,
# or from the north where the chain's ports are.
proc snake {members strip from_north} {
  set ordered {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    set row [expr {$from_north ? -($y / $strip) : $y / $strip}]
    lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  return [lmap member $ordered {lindex $member 0}]
}

# Whether a chain's ports are on the north edge.
proc ports_north {block index} {
  set pin [[lindex [[lindex [[$block findBTerm "scan_in\[$index\]"] getBPins] 0] getBoxes] 0] yCenter]
  set die [$block getDieArea]
  return [expr {2 * $pin > [$die yMin] + [$die yMax]}]
}

# A chain runs from its scan input through a few top flops beside that port,
# its band of top flops, its partition chains from the farthest to the
# nearest, and a few more top flops beside its scan output. The partitions'
# pins count their own latency of about 220 ps, and the test budget leaves
# too little for a long wire between a port and a partition pin, but enough
# between two registers.
set edge_flops 2
set chains {}
set index 0
foreach clock $clocks {
  set count [dict get $shares $clock]
  set placed {}
  if {[dict exists $flops $clock]} {
    foreach inst [dict get $flops $clock] {
      lappend placed [list $inst [lindex [$inst getLocation] 1]]
    }
  }
  set placed [lsort -integer -index 1 $placed]
  set parts {}
  if {[dict exists $segments $clock]} {
    set parts [lsort -integer -index 2 [dict get $segments $clock]]
  }

  # flops beside the ports
  set ends {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set north [ports_north $block [expr {$index + $chain}]]
    dict set ends $chain north $north
    if {[llength $placed] < 2 * $edge_flops * ($count - $chain)} {
      dict set ends $chain flops {}
      continue
    }
    if {$north} {
      set taken [lrange $placed end-[expr {2 * $edge_flops - 1}] end]
      set placed [lrange $placed 0 end-[expr {2 * $edge_flops}]]
    } else {
      set taken [lrange $placed 0 [expr {2 * $edge_flops - 1}]]
      set placed [lrange $placed [expr {2 * $edge_flops}] end]
    }
    dict set ends $chain flops [lmap member $taken {lindex $member 0}]
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set north [dict get $ends $chain north]
    set end_flops [dict get $ends $chain flops]
    set first [expr {$chain * [llength $placed] / $count}]
    set last [expr {($chain + 1) * [llength $placed] / $count}]
    set band [lmap member [lrange $placed $first [expr {$last - 1}]] {lindex $member 0}]
    set first [expr {$chain * [llength $parts] / $count}]
    set last [expr {($chain + 1) * [llength $parts] / $count}]
    set chain_parts [lrange $parts $first [expr {$last - 1}]]
    set chain_parts [lsort -integer -index 2 {*}[expr {$north ? "" : "-decreasing"}] $chain_parts]

    set elements {}
    foreach inst [snake [concat [lrange $end_flops 0 [expr {$edge_flops - 1}]] $band] $strip $north] {
      lappend elements [list flop $inst]
    }
    foreach part $chain_parts {
      lappend elements [list part {*}[lrange $part 0 1]]
    }
    foreach inst [lrange $end_flops $edge_flops end] {
      lappend elements [list flop $inst]
    }

    # A chain never ends on a synchronizer's first stage, whose data would
    # reach the scan output with no time to settle.
    for {set k [expr {[llength $elements] - 1}]} {$k >= 0} {incr k -1} {
      lassign [lindex $elements $k] kind inst
      if {$kind eq "part" || ![string match {*_sync.stage1*} [$inst getName]]} {
        set elements [concat [lreplace $elements $k $k] [list [lindex $elements $k]]]
        break
      }
    }
    lappend chains [list $clock $elements]
  }
  incr index $count
}

# PORTS
# A constant net that lost its last load goes with its tie cell, or with the
# buffer that drove it and whatever drove that buffer in turn.
proc drop_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  set source NULL
  if {$driver ne ""} {
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set source [$input getNet]
    }
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
  if {$source ne "NULL"} {
    drop_unloaded $source
  }
}

# Each scan port gets a buffer of its own 2 um inside the core edge, beside
# its pin, like the other ports.
proc port_buffer {block name bterm input output} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] $name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set core [$block getCoreArea]
  set inset [ord::microns_to_dbu 2.0]
  set y [expr {min(max([$pin_box yCenter], [$core yMin] + $inset), [$core yMax] - 2 * $inset)}]
  $buffer setLocation [$pin_box xCenter] $y
  $buffer setPlacementStatus PLACED
}

# STITCHING
set index 0
foreach chain $chains {
  lassign $chain clock elements

  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set port_net [$scan_in getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $port_net
  }
  set previous [odb::dbNet_create $block "scan_in_net_$index"]
  port_buffer $block "scan_in_buffer_$index" $scan_in $port_net $previous

  set flop_count 0
  set part_count 0
  foreach element $elements {
    lassign $element kind inst part_chain
    if {$kind eq "flop"} {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr flop_count
      continue
    }
    set part_in [$inst findITerm "scan_in\[$part_chain\]"]
    set tied [$part_in getNet]
    $part_in disconnect
    if {$tied ne "NULL"} {
      drop_unloaded $tied
    }
    $part_in connect $previous
    set part_out [$inst findITerm "scan_out\[$part_chain\]"]
    set previous [$part_out getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_out_$part_chain"]
      $part_out connect $previous
    }
    incr part_count
  }

  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    $scan_out disconnect
    drop_unloaded $tied
  }
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  $scan_out connect $port_net
  port_buffer $block "scan_out_buffer_$index" $scan_out $previous $port_net

  puts [format "Scan chain %2d on %s: %d top flops, %d partition chains" $index $clock $flop_count $part_count]
  incr index
}
