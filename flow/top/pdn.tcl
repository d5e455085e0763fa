source [file join [file dirname [info script]] geometry.tcl]

set geometry [top_geometry]
lassign [dict get $geometry core] core_x0 core_y0 core_x1 core_y1
lassign [dict get $geometry die] die_x0 die_y0 die_x1 die_y1

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# BUMPS
# Micro-bumps on a square grid of BUMP_PITCH, the first half a pitch in from
# the die corner, with the supplies in a checkerboard. Each bump column has a
# VDD and a VSS strap on M9 under its pad, 4.8 um apart, and a second pair
# runs midway between the columns.
set bump_pitch $::env(BUMP_PITCH)
set bump_pad $::env(BUMP_PAD)
set m9_width 2.0
set m9_split 4.8
set first_column [expr {$die_x0 + $bump_pitch / 2.0}]

# CORE GRID
# M5 and M6 straps serve the spine only, and the grid reaches the
# partitions' M6 supply wires from the M7 straps, which run over the whole
# die. The partitions' abstracts leave gaps on M5 and M6 between their own
# wires, where the grid generator would run straps into the partition too
# close to its shapes. Obstructions over the partitions keep the straps out
# while the grid is built, and the grid's closing hook takes them away again
# for the router, which uses the reserved M6 tracks over the partitions.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "prach_part"} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.2
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 5.112 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.0
# M8 and M9 carry each partition's 49 mW to the bumps: M8 straps of 2 um,
# the layer's widest, every 6 um, and M9 straps of 2 um every 20 um, a pair
# under each bump column and one midway. With 1.6 um straps every 10 um and
# 40 um, the drop at the partitions read 2.3% (VDD) and 2.5% (VSS).
add_pdn_stripe -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_split - $m9_width}] \
  -pitch [expr {$bump_pitch / 2.0}] -offset [expr {$first_column - $m9_split / 2.0 - $core_x0}] \
  -starts_with POWER -extend_to_boundary

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
# V6 cuts at the default pitch break the via spacing rule.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
# V7 and V8 cuts at twice and four times the pitch that the spacing rule
# needs: the wide M8 and M9 straps would take 2 to 5 million cuts at the
# tightest pitch, each a shape for the router's check to read.
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.156 0.156}
# V8 cuts at the default pitch break the via spacing rule.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.456 0.456}

# PARTITIONS
# The partition's M6 supply wires are its pins. Over each partition, M7 straps
# of its own cross them in VDD and VSS pairs, 0.4 um apart, every 10.8 um,
# with one pair astride the partition's middle, where sign-off's drop
# analysis feeds each M6 wire (at the centre of the pin shape). The pattern
# counts from the partition's edge and is symmetric about its middle, so the
# mirrored copies get the same straps. The offset names the first strap's
# centre line.
set part_m7_width 0.544
set part_m7_spacing 0.4
set part_m7_pitch 10.8
set part_master [[ord::get_db] findMaster prach_part]
set part_middle [expr {double([$part_master getWidth]) / [$tech getDbUnitsPerMicron] / 2.0}]
set part_m7_offset [expr {fmod($part_middle - ($part_m7_width + $part_m7_spacing) / 2.0, $part_m7_pitch)}]
define_pdn_grid -macro -cells prach_part -name partitions -voltage_domains CORE \
  -halo {0 0 0 0} -grid_over_boundary
add_pdn_stripe -grid partitions -layer M7 -width $part_m7_width -spacing $part_m7_spacing \
  -pitch $part_m7_pitch -offset $part_m7_offset
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partitions -layers {M7 M8} -cut_pitch {0.156 0.156}

# TABLE MACROS
# Their supply pins are M4 rails; M5 straps over the macro join them to the
# spine's M6 straps.
define_pdn_grid -macro -cells fakeram7_2048x39 -name tables -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_stripe -grid tables -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid tables -layers {M4 M5}
add_pdn_connect -grid tables -layers {M5 M6}

# SOURCE POINTS
# Each bump feeds its own strap at three points across the pad, written as
# the sign-off power sources.
set sources [open $::env(RESULTS_DIR)/prach_top_bumps.toml w]
puts $sources "# Written by the top floorplan's grid step. Bumps of $bump_pad um on a $bump_pitch um"
puts $sources "# checkerboard, VDD where column and row add up to an even number, each fed"
puts $sources "# at three points on its M9 strap."
puts $sources "\[power\]"
foreach net {VDD VSS} {
  set points {}
  for {set column 0} {$first_column + $column * $bump_pitch + $bump_pad / 2.0 <= $die_x1} {incr column} {
    set x [expr {$first_column + $column * $bump_pitch}]
    for {set row 0} {$die_y0 + ($row + 0.5) * $bump_pitch + $bump_pad / 2.0 <= $die_y1} {incr row} {
      set y [expr {$die_y0 + ($row + 0.5) * $bump_pitch}]
      set bump_net [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
      if {$bump_net ne $net} {
        continue
      }
      set strap_x [expr {$net eq "VDD" ? $x - $m9_split / 2.0 : $x + $m9_split / 2.0}]
      foreach dy [list [expr {-$bump_pad / 2.0 + 1.0}] 0.0 [expr {$bump_pad / 2.0 - 1.0}]] {
        lappend points [format {["M9", %.3f, %.3f]} $strap_x [expr {$y + $dy}]]
      }
    }
  }
  puts $sources "sources.$net = \[\n  [join $points ",\n  "]\n\]"
}
close $sources
