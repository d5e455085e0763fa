# ECO REPAIR
# Setup is repaired to 30 ps and hold to 0, so that the rounding carry keeps
# some slack. An untouched path under 30 ps of setup slack would be repaired
# too, which is why the margin stays well below the flow's own.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_2_route.odb eco_2_route.sdc
source [file join [file dirname [info script]] report.tcl]
source [file join [file dirname [info script]] legalize.tcl]
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

global_route -start_incremental
eco_report eco_2_route

# BEFORE
set masters [dict create]
set places [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  dict set places [$inst getName] [$inst getLocation]
}
proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}
set pins [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set pins [$net getName] [net_pins $net]
  }
}

# REPAIR
repair_design -verbose
repair_timing -setup -setup_margin 30 -verbose
repair_timing -hold -hold_margin 0 -verbose

# PLACEMENT
set movable {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED"
      && !([dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName])} {
    lappend movable $inst
  }
}
legalize_only $block $movable
puts "ECO repair: [llength $movable] new or resized cells placed"

set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] ne [[$inst getMaster] getName]
      && [dict get $places $name] ne [$inst getLocation]} {
    lappend moved $name
  }
}
set out [open $::env(RESULTS_DIR)/eco_moved.txt w]
puts $out [join $moved \n]
close $out

# ROUTE
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set changed [expr {![dict exists $pins [$net getName]] || [dict get $pins [$net getName]] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    set name [[$iterm getInst] getName]
    if {!$changed && (![dict exists $places $name] || [dict get $places $name] ne [[$iterm getInst] getLocation])} {
      set changed 1
    }
  }
  if {$changed} {
    incr rerouted
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental
puts "ECO repair: $rerouted nets routed again"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_3_repair_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
if {$rerouted} {
  detailed_route {*}$route_args
  set rounds 0
  while {[check_antennas] && $rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route {*}$route_args
    incr rounds
  }
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_3_antennas.log

eco_report eco_3_repair
orfs_write_db $::env(RESULTS_DIR)/eco_3_repair.odb
write_sdc $::env(RESULTS_DIR)/eco_3_repair.sdc
