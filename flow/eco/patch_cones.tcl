# CONES OF THE CHANGE
# A register input of the new netlist whose cone has other leaves than in
# the frozen database, or that the database lacks, is a root of the change.
# Each line of eco_cones.txt is a Tcl list: root, register, cell, leaf or
# port.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_synth.v eco_0_frozen.sdc
source [file join [file dirname [info script]] cones.tcl]
set block [ord::get_db_block]

set frozen [dict create]
set frozen_registers [dict create]
set in [open $::env(RESULTS_DIR)/eco_frozen_leaves.txt]
while {[gets $in line] >= 0} {
  lassign $line inst pin leaves
  dict set frozen [list $inst $pin] $leaves
  dict set frozen_registers $inst 1
}
close $in

# ROOTS
# Only registers of the changed modules (ECO_SCOPE, instance patterns) are
# rebuilt. Elsewhere a cone can reach other leaves after synthesis with the
# same function, and is left as it is.
proc in_scope {inst} {
  foreach pattern $::env(ECO_SCOPE) {
    if {[string match $pattern $inst]} {
      return 1
    }
  }
  return 0
}

set roots {}
set new_registers {}
set outside 0
foreach root [eco_roots $block] {
  lassign $root inst pin net
  set leaves [expr {$net eq "NULL" ? {} : [eco_leaves $net]}]
  set key [list $inst $pin]
  if {![dict exists $frozen_registers $inst]} {
    if {$inst ni $new_registers} {
      lappend new_registers $inst
    }
  } elseif {[dict exists $frozen $key] && [dict get $frozen $key] eq $leaves} {
    continue
  } elseif {![in_scope $inst]} {
    incr outside
    continue
  }
  if {$net ne "NULL"} {
    lappend roots $root
  }
}
if {$outside} {
  puts "Left $outside register inputs outside ECO_SCOPE whose cones reach other leaves"
}

# Registers that the new netlist drops would have to be removed from the
# database, which this script does not do.
set dropped {}
foreach inst [dict keys $frozen_registers] {
  if {[$block findInst $inst] eq "NULL"} {
    lappend dropped $inst
  }
}
if {[llength $dropped]} {
  error "the new netlist drops [llength $dropped] registers of the database, first [lindex $dropped 0]"
}

# CONES
proc signal_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend pins [[$iterm getMTerm] getName] [[$iterm getNet] getName]
    }
  }
  return $pins
}

proc dump_net {out net} {
  global dumped
  if {[info exists dumped($net)]} {
    return
  }
  set dumped($net) 1
  set driver [eco_driver $net]
  if {$driver eq ""} {
    set ports [lmap bterm [$net getBTerms] {$bterm getName}]
    if {![llength $ports]} {
      error "net [$net getName] in a changed cone has no driver"
    }
    puts $out [list port [$net getName] [lindex $ports 0]]
  } elseif {[eco_stops_cone [$driver getInst]]} {
    puts $out [list leaf [$net getName] [[$driver getInst] getName] [[$driver getMTerm] getName]]
  } else {
    # A gate with two outputs in the cone is written once.
    set inst [$driver getInst]
    if {[info exists dumped($inst)]} {
      return
    }
    set dumped($inst) 1
    puts $out [list cell [$inst getName] [[$inst getMaster] getName] [signal_pins $inst]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        dump_net $out [$iterm getNet]
      }
    }
  }
}

set out [open $::env(RESULTS_DIR)/eco_cones.txt w]
foreach inst $new_registers {
  set register [$block findInst $inst]
  puts $out [list register $inst [[$register getMaster] getName] [signal_pins $register]]
  foreach iterm [$register getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm getNet] ne "NULL"} {
      dump_net $out [$iterm getNet]
    }
  }
}
foreach root $roots {
  lassign $root inst pin net
  puts $out [list root $inst $pin [$net getName]]
  dump_net $out $net
}
close $out
puts "Change: [llength $roots] register inputs, [llength $new_registers] new registers"
foreach root [lrange $roots 0 9] {
  puts "  [lindex $root 0]/[lindex $root 1]"
}
