# M6 SUPPLY STRAPS
# Every third M6 track belongs to the top, so only a minimum-width wire fits
# between two of them. Each strap is a group of four such wires, one in each
# gap, VDD in four gaps and VSS in the next four. The grid generator makes no
# via from a wide M5 strap to such a wire, so the wires, their single-cut vias
# and the supply pins are drawn here.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m5 [$tech findLayer M5]
set m6 [$tech findLayer M6]
set via56 [$tech findVia VIA56]
set core [$block getCoreArea]
set die [$block getDieArea]

set track_offset [ord::microns_to_dbu 0.016]
set track_pitch [ord::microns_to_dbu 0.064]
set reserved_pitch [expr {3 * $track_pitch}]
set half_width [ord::microns_to_dbu 0.016]
set strap_pitch [expr {30 * $reserved_pitch}]
set via_reach [expr {[[$via56 getBBox] getDY] / 2}]
set gaps {VDD {1 4 7 10} VSS {13 16 19 22}}

set first_reserved [expr {[$die yMin] + $track_offset + $reserved_pitch * int(ceil(double([$core yMin] + [ord::microns_to_dbu 1.0] - [$die yMin] - $track_offset) / $reserved_pitch))}]

dict for {net_name tracks} $gaps {
  set net [$block findNet $net_name]
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m5} {
        lappend straps [list [$box xCenter] [$box yMin] [$box yMax]]
      }
    }
  }
  set straps [lsort -unique $straps]
  set columns [llength [lsort -unique [lmap strap $straps {lindex $strap 0}]]]

  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set wires 0
  for {set base $first_reserved} {$base + 23 * $track_pitch < [$core yMax]} {incr base $strap_pitch} {
    foreach track $tracks {
      set y [expr {$base + $track * $track_pitch}]
      odb::dbSBox_create $swire $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}] STRIPE
      # Straps stop at the memories' halos, so a via goes only where its
      # strap runs under the wire with room for the via's enclosure.
      set placed {}
      foreach strap $straps {
        lassign $strap x bottom top
        if {$y - $via_reach >= $bottom && $y + $via_reach <= $top && $x ni $placed} {
          odb::dbSBox_create $swire $via56 $x $y STRIPE
          lappend placed $x
        }
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m6 [$core xMin] [expr {$y - $half_width}] [$core xMax] [expr {$y + $half_width}]
      $pin setPlacementStatus FIRM
      incr wires
    }
  }
  puts "$net_name: $wires M6 wires over $columns columns of M5 straps"
}

# RESERVED M6 TRACKS
# Each of the top's tracks gets a routing obstruction of one wire's width
# across the whole outline, so that the router leaves it and the abstract
# shows it.
set reserved 0
for {set y [expr {[$die yMin] + $track_offset}]} {$y + $half_width <= [$die yMax]} {incr y $reserved_pitch} {
  odb::dbObstruction_create $block $m6 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
  incr reserved
}
puts "Reserved $reserved M6 tracks for the top"
