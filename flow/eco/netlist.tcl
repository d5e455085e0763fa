# ECO NETLIST AND PLACEMENT
# Registers have the same names in the database and in the new netlist, but
# gates and nets do not. The new netlist's gates therefore come in as eco_*
# cells on eco_* nets, joined to the database at the leaves of each cone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_0_frozen.odb eco_0_frozen.sdc
source [file join [file dirname [info script]] cones.tcl]
source [file join [file dirname [info script]] legalize.tcl]
set block [ord::get_db_block]
set results $::env(RESULTS_DIR)

# CHANGE
set roots {}
set registers {}
set cells {}
set bindings [dict create]
set in [open $results/eco_cones.txt]
while {[gets $in line] >= 0} {
  switch [lindex $line 0] {
    root {lappend roots [lrange $line 1 end]}
    register {lappend registers [lrange $line 1 end]}
    cell {lappend cells [lrange $line 1 end]}
    leaf - port {dict set bindings [lindex $line 1] [lreplace $line 1 1]}
  }
}
close $in
puts "ECO: [llength $roots] register inputs, [llength $registers] new registers, [llength $cells] gates"

# The incremental route starts before any edit, so that it sees every net
# whose pins change.
remove_fillers
global_route -start_incremental

# NEW CELLS
set added {}
proc add_inst {master_name name} {
  global block added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "the database already has an instance $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  lappend added $inst
  return $inst
}

set touched [dict create]
proc touch {net} {
  global touched
  dict set touched $net 1
}

# The database net for a net of the new netlist.
proc db_net {name} {
  global block bindings
  if {[dict exists $bindings $name]} {
    lassign [dict get $bindings $name] kind first second
    if {$kind eq "port"} {
      set net [[$block findBTerm $first] getNet]
    } else {
      set iterm [[$block findInst $first] findITerm $second]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "eco_$name"]
        $iterm connect $net
      }
    }
  } else {
    set net [$block findNet "eco_$name"]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "eco_$name"]
    }
  }
  touch $net
  return $net
}

# New registers are scan flops of the same drive and Vt from the start, as
# the frozen flow's are after its floorplan.
set scan_enable [[$block findBTerm scan_en] getNet]
foreach register $registers {
  lassign $register name master pins
  if {![regexp {^DFFHQN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master -> drive suffix]} {
    error "new register $name is a $master, which has no scan twin"
  }
  set inst [add_inst SDFH${drive}_${suffix} $name]
  [$inst findITerm SE] connect $scan_enable
}
foreach cell $cells {
  lassign $cell name master pins
  set inst [add_inst $master "eco$name"]
  foreach {pin net} $pins {
    [$inst findITerm $pin] connect [db_net $net]
  }
}

# ROOTS
set dropped {}
foreach root $roots {
  lassign $root name pin net
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend dropped $old
  }
  $iterm connect [db_net $net]
}

# SWEEP
# A gate whose outputs nothing reads goes, and then whatever fed only it.
set removed {}
proc unread {net} {
  if {[$net getBTermCount] > 0} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

proc sweep {net} {
  global removed touched
  if {![unread $net]} {
    touch $net
    return
  }
  set driver [eco_driver $net]
  if {$driver ne ""} {
    set inst [$driver getInst]
    if {[eco_stops_cone $inst] || [$inst isDoNotTouch]} {
      return
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![unread [$iterm getNet]]} {
        return
      }
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    lappend removed [$inst getName]
    set outputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach output $outputs {
      dict unset touched $output
      odb::dbNet_destroy $output
    }
    foreach input [lsort -unique $inputs] {
      sweep $input
    }
  } else {
    dict unset touched $net
    odb::dbNet_destroy $net
  }
}

foreach net [lsort -unique $dropped] {
  sweep $net
}
puts "ECO: [llength $added] cells added, [llength $removed] swept"

# PLACEMENT
# Each new cell starts at the centre of the placed cells it connects to,
# from the leaves inwards. Every other cell is locked while the new ones
# are legalized, and set back to placed afterwards.
proc neighbour_centre {inst} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour ne $inst && [$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  return [expr {$count ? [list [expr {$x / $count}] [expr {$y / $count}]] : {}}]
}

set waiting $added
while {[llength $waiting]} {
  set left {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst]
    if {$centre eq ""} {
      lappend left $inst
      continue
    }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
  if {[llength $left] == [llength $waiting]} {
    error "[llength $left] new cells connect to nothing placed"
  }
  set waiting $left
}

legalize_only $block $added

# CLOCK
# A new register takes the leaf of its clock's tree whose driver is nearest.
proc tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
      incr sinks
    } else {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend leaves {*}[tree_leaves [$output getNet]]
        }
      }
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

foreach register $registers {
  lassign $register name master pins
  set inst [$block findInst $name]
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {[[$iterm getMTerm] getSigType] ne "CLOCK"} {
      continue
    }
    lassign [dict get $bindings $net] kind first second
    set root [expr {$kind eq "port" ? [[$block findBTerm $first] getNet] : [[[$block findInst $first] findITerm $second] getNet]}]
    lassign [$inst getLocation] x y
    set best ""
    foreach leaf [tree_leaves $root] {
      set driver [eco_driver $leaf]
      set where [expr {$driver eq "" ? [list $x $y] : [[$driver getInst] getLocation]}]
      set distance [expr {abs([lindex $where 0] - $x) + abs([lindex $where 1] - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $leaf
        set best_distance $distance
      }
    }
    $iterm connect $best
    touch $best
    puts "ECO: $name clocked from [$best getName]"
  }
}

# SCAN
# A new register joins the chain behind the nearest scan flop on its own
# clock leaf whose output feeds exactly one scan input, so that the added hop
# stays short and shares the leaf's timing.
set new_flops [lmap register $registers {$block findInst [lindex $register 0]}]
foreach inst $new_flops {
  set leaf [[$inst findITerm CLK] getNet]
  lassign [$inst getLocation] x y
  set best ""
  foreach iterm [$leaf getITerms] {
    set other [$iterm getInst]
    if {$other in $new_flops || ![string match SDFH* [[$other getMaster] getName]]} {
      continue
    }
    set output [[$other findITerm QN] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set successors {}
    foreach sink [$output getITerms] {
      if {[[$sink getMTerm] getName] eq "SI"} {
        lappend successors $sink
      }
    }
    if {[llength $successors] != 1 || [llength [$output getBTerms]] > 0} {
      continue
    }
    lassign [$other getLocation] other_x other_y
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
      set best_successor [lindex $successors 0]
    }
  }
  if {$best eq ""} {
    error "no scan flop on [$leaf getName] for [$inst getName] to follow"
  }
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "eco_scan_[llength [dict keys $touched]]"]
    [$inst findITerm QN] connect $output
  }
  set input [[$best findITerm QN] getNet]
  [$inst findITerm SI] connect $input
  $best_successor disconnect
  $best_successor connect $output
  touch $input
  touch $output
  puts "ECO: [$inst getName] scanned after [$best getName]"
}

# Chain lengths for the scan check. Timing repair left buffers and inverters
# on the chains.
for {set index 0} {$index < $::env(SCAN_CHAINS)} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  while {"scan_in\[$index\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
    set driver [eco_driver $net]
    if {$driver eq ""} {
      error "scan chain $index: net [$net getName] has no driver"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match SDFH* $master]} {
      incr flops
      set net [[[$driver getInst] findITerm SI] getNet]
    } elseif {[regexp {^(BUF|INV)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      error "scan chain $index: [[$driver getInst] getName] ($master) on the chain"
    }
  }
  puts "Scan chain $index: $flops flops"
}

# GLOBAL ROUTE
# Wires of nets whose pins changed are taken up, so that the detailed
# router draws them again from the new guides.
foreach net [dict keys $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
puts "ECO: [dict size $touched] nets rerouted"

# RECORD
set out [open $results/eco_swept.txt w]
puts $out [join $removed \n]
close $out
set out [open $results/eco_added.txt w]
puts $out [join [lmap inst $added {$inst getName}] \n]
close $out
set out [open $results/eco_registers.txt w]
puts $out [join [lmap register $registers {lindex $register 0}] \n]
close $out
orfs_write_db $results/eco_1_netlist.odb
write_sdc $results/eco_1_netlist.sdc
