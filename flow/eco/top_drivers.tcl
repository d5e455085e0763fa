# TOP ECO: DRIVERS OF PARTITION PINS
# The ECO partition's views give some input pins a little more load and a
# lower slew limit. The buffer that drives each listed pin goes up to the
# next listed drive strength of its Vt, and every other cell stays locked
# while it is legalized. Wires of the nets on its pins are drawn again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_frozen.odb eco_0_frozen.sdc
source [file join [file dirname [info script]] legalize.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

proc pin_slews {pins} {
  foreach pin $pins {
    report_slews -corner slow [get_pins $pin]
  }
}

set pins $::env(TOP_ECO_PINS)
read_spef $::env(RESULTS_DIR)/eco_0_frozen.spef
pin_slews $pins

remove_fillers
global_route -start_incremental

# UPSIZE
set resized {}
foreach pin $pins {
  lassign [split $pin /] inst_name pin_name
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [$driver getName] in $resized} {
    continue
  }
  set master_name [[$driver getMaster] getName]
  if {![regexp {^BUFx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> drive suffix]} {
    error "$pin is driven by [$driver getName], a $master_name, which this stage does not resize"
  }
  set bigger ""
  foreach size {3 4 5 8 10 12 16 24} {
    if {$size > $drive} {
      set bigger [$db findMaster BUFx${size}_$suffix]
      if {$bigger ne "NULL"} {
        break
      }
    }
  }
  $driver swapMaster $bigger
  lappend resized [$driver getName]
  puts "ECO top: [$driver getName] $master_name to [$bigger getName] for $pin"
}

# PLACEMENT
set places [dict create]
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
legalize_only $block [lmap name $resized {$block findInst $name}]

set moved {}
foreach name $resized {
  if {[dict get $places $name] ne [[$block findInst $name] getLocation]} {
    lappend moved $name
  }
}
set out [open $::env(RESULTS_DIR)/eco_moved.txt w]
puts $out [join $moved \n]
close $out
set out [open $::env(RESULTS_DIR)/eco_resized.txt w]
puts $out [join $resized \n]
close $out

# ROUTE
set rerouted 0
foreach name $resized {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
global_route -end_incremental
puts "ECO top: [llength $resized] drivers resized, [llength $moved] moved, $rerouted nets routed again"

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_1_route_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty DETAILED_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/eco_1_antennas.log
estimate_parasitics -global_routing
pin_slews $pins

# FILL
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/eco_0_frozen.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
