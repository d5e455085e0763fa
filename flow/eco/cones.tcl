# FAN-IN CONES
# A cone runs back from a register input through gates and buffers to its
# leaves: registers, clock gates and macros (INSTANCE/PIN), and ports.

proc eco_stops_cone {inst} {
  set master [$inst getMaster]
  expr {[$master isSequential] || [$master isBlock]}
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc eco_pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Sorted leaves of a net's cone. The memo also cuts loops.
proc eco_leaves {net} {
  global eco_memo
  if {[info exists eco_memo($net)]} {
    return $eco_memo($net)
  }
  set eco_memo($net) {}
  set driver [eco_driver $net]
  if {$driver eq ""} {
    set leaves [lmap bterm [$net getBTerms] {$bterm getName}]
  } elseif {[eco_stops_cone [$driver getInst]]} {
    set leaves [list [eco_pin_name $driver]]
  } else {
    set leaves {}
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend leaves {*}[eco_leaves [$iterm getNet]]
      }
    }
    set leaves [lsort -unique $leaves]
  }
  set eco_memo($net) $leaves
  return $leaves
}

# Data and control inputs of every register and clock gate: {instance pin net}.
proc eco_roots {block} {
  set roots {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      lappend roots [list [$inst getName] [[$iterm getMTerm] getName] [$iterm getNet]]
    }
  }
  return $roots
}
