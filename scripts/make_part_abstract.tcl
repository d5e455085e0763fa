foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
file mkdir $::env(OUT_DIR)

# ROUTING STATE
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# TIMING MODEL
# One corner per session, because with several corners loaded every model
# gets the slow corner's clock-to-output. The clock is propagated, so that
# the model carries the partition's own tree latency and the top's tree can
# balance against it.
if {$routed} {
  set spef $::env(OUT_DIR)/prach_part_$::env(CORNER_NAME).spef
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name prach_part -cell_name prach_part \
  $::env(OUT_DIR)/prach_part_$::env(CORNER_NAME).lib

if {![info exists ::env(ABSTRACT_LEF)] || !$::env(ABSTRACT_LEF)} {
  exit
}

# RESERVED M6 TRACKS
# The partition keeps the top's M6 tracks free with routing obstructions.
# They must not reach the abstract, where they would close those tracks to
# the top as well.
set m6 [$tech findLayer M6]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6 && [$box getDX] == [$die dx]} {
    lappend reserved [list [$box yMin] [$box yMax]]
    odb::dbObstruction_destroy $obstruction
  }
}
set reserved [lsort -integer -index 0 $reserved]
puts "Freed [llength $reserved] reserved M6 tracks"

# UNROUTED PARTITION
# Before routing, the abstract must still close what the router will use:
# M1 to M5 over the whole outline (M4 short of the east edge, where the pins
# are) and M6 apart from the reserved tracks and the supply wires, each kept
# one spacing clear.
if {!$routed} {
  set spacing [$m6 getSpacing]
  set edge_clearance [ord::microns_to_dbu 0.3]
  foreach name {M1 M2 M3 M5} {
    odb::dbObstruction_create $block [$tech findLayer $name] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
  }
  odb::dbObstruction_create $block [$tech findLayer M4] [$die xMin] [$die yMin] \
    [expr {[$die xMax] - $edge_clearance}] [$die yMax]

  set clear $reserved
  foreach name {VDD VSS} {
    foreach bpin [[$block findBTerm $name] getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $m6} {
          lappend clear [list [$box yMin] [$box yMax]]
        }
      }
    }
  }
  lappend clear [list [expr {[$die yMax] + $spacing}] [expr {[$die yMax] + $spacing}]]
  set low [$die yMin]
  foreach interval [lsort -integer -index 0 $clear] {
    lassign $interval clear_low clear_high
    set high [expr {$clear_low - $spacing}]
    if {$high > $low} {
      odb::dbObstruction_create $block $m6 [$die xMin] $low [$die xMax] $high
    }
    set low [expr {max($low, $clear_high + $spacing)}]
  }
}

# Shapes are written as they are, since any growth would close the
# reserved tracks.
set lef $::env(OUT_DIR)/prach_part.lef
write_abstract_lef -bloat_factor 0 $lef

# COVERED LAYERS AND PIN SHAPES
# The top routes nothing on M1 to M3 over a partition, whose pins are on M4
# and M6. On those layers the abstract holds one obstruction over the whole
# outline in place of the partition's own shapes: 1.6 million of its 1.7
# million rectangles, which made the router's checker at the top run for
# hours. M4 to M6 keep their real shapes, and with them the reserved tracks,
# except the obstructions that repeat a pin's own shape: the top's wire ends
# on the pin, and the checker took the copy, which has no net, for another
# net's shape inside the wire's end-of-line keep-out. For the same reason a
# signal pin takes in the obstructions that touch it on its own layer (the
# partition's wire that runs through the pin), which can only be its net.
if {$routed} {
  set covered {M1 M2 M3}
  set width [format %.4f [expr {double([$die dx]) / [$block getDbUnitsPerMicron]}]]
  set height [format %.4f [expr {double([$die dy]) / [$block getDbUnitsPerMicron]}]]
  set in [open $lef r]
  set lines [split [read $in] "\n"]
  close $in
  set parsed [lmap line $lines { regexp -all -inline {\S+} $line }]
  set pin_shapes [dict create]
  set signal_pins {}
  set in_pin 0
  foreach line $lines words $parsed {
    set first [lindex $words 0]
    if {$first eq "PIN"} {
      set in_pin 1
      set pin [lindex $words 1]
      set use SIGNAL
    } elseif {$in_pin && $first eq "END" && [llength $words] == 2} {
      set in_pin 0
    } elseif {$in_pin && $first eq "USE"} {
      set use [string trimright [lindex $words 1] ";"]
    } elseif {$in_pin && $first eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_pin && $first eq "RECT"} {
      dict set pin_shapes "$layer [lrange $words 1 4]" 1
      if {$use eq "SIGNAL"} {
        lappend signal_pins [list $pin $layer {*}[lrange $words 1 4]]
      }
    }
  }
  set pin_x_min [tcl::mathfunc::min {*}[lmap shape $signal_pins { lindex $shape 2 }]]

  # Obstructions that touch a signal pin on its layer, by pin.
  set joined [dict create]
  set taken [dict create]
  set in_obs 0
  foreach line $lines words $parsed {
    set first [lindex $words 0]
    if {!$in_obs && $first eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $first eq "END"} {
      break
    } elseif {$in_obs && $first eq "LAYER"} {
      set layer [lindex $words 1]
    } elseif {$in_obs && $first eq "RECT" && [lindex $words 3] >= $pin_x_min} {
      lassign [lrange $words 1 4] x1 y1 x2 y2
      if {[dict exists $pin_shapes "$layer $x1 $y1 $x2 $y2"]} {
        continue
      }
      foreach shape $signal_pins {
        lassign $shape pin pin_layer px1 py1 px2 py2
        if {$pin_layer eq $layer && $x1 <= $px2 && $x2 >= $px1 && $y1 <= $py2 && $y2 >= $py1} {
          dict lappend joined $pin "RECT $x1 $y1 $x2 $y2 ;"
          dict set taken "$layer $x1 $y1 $x2 $y2" 1
          break
        }
      }
    }
  }
  set out [open $lef w]
  set in_obs 0
  set in_pin 0
  set skip 0
  set dropped 0
  set pin_copies 0
  set layer ""
  foreach line $lines words $parsed {
    set first [lindex $words 0]
    if {$first eq "PIN"} {
      set in_pin 1
      set pin [lindex $words 1]
    } elseif {$in_pin && $first eq "END" && [llength $words] == 2} {
      set in_pin 0
    } elseif {$in_pin && $first eq "RECT" && [dict exists $joined $pin]} {
      puts $out $line
      foreach rect [dict get $joined $pin] {
        puts $out "        $rect"
      }
      dict unset joined $pin
      continue
    }
    if {!$in_obs && $first eq "OBS"} {
      set in_obs 1
      puts $out $line
      foreach name $covered {
        puts $out "      LAYER $name ;"
        puts $out "        RECT 0 0 $width $height ;"
      }
      continue
    }
    if {$in_obs && $first eq "END"} {
      set in_obs 0
      set skip 0
    } elseif {$in_obs && $first eq "LAYER"} {
      set layer [lindex $words 1]
      set skip [expr {$layer in $covered}]
    } elseif {$in_obs && $first eq "RECT" && [dict exists $pin_shapes "$layer [lrange $words 1 4]"]} {
      incr pin_copies
      continue
    } elseif {$in_obs && $first eq "RECT" && [dict exists $taken "$layer [lrange $words 1 4]"]} {
      continue
    }
    if {$skip} {
      if {$first in {RECT POLYGON}} {
        incr dropped
      }
      continue
    }
    puts $out $line
  }
  close $out
  puts "Covered [join $covered {, }] with one obstruction each, in place of $dropped shapes"
  puts "Left out $pin_copies obstructions that repeat a pin shape"
  puts "Joined [dict size $taken] obstructions to the signal pins that they touch"
}
