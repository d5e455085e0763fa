# READ REGISTERS
# Each bank's read register bit is put beside its own rd_out pin, with its
# load enable gate just outside it, and the detailed placer legalizes them
# there. Global placement left them up to 140 um from the pins. The
# registers are found through the nets from rd_out, so this follows them
# whatever their names.
set block [ord::get_db_block]
set halo [ord::microns_to_dbu 1.0]

proc register_behind {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return {}
  }
  foreach sink [$net getITerms] {
    if {$sink eq $iterm || [$sink isOutputSignal]} {
      continue
    }
    set inst [$sink getInst]
    if {[[$inst getMaster] isSequential]} {
      return [list $inst]
    }
    foreach out [$inst getITerms] {
      if {![$out isOutputSignal] || [$out getNet] eq "NULL"} {
        continue
      }
      foreach load [[$out getNet] getITerms] {
        if {$load ne $out && ![$load isOutputSignal] && [[[$load getInst] getMaster] isSequential]} {
          return [list [$load getInst] $inst]
        }
      }
    }
  }
  return {}
}

set moved 0
foreach bank [$block getInsts] {
  if {[[$bank getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  set box [$bank getBBox]
  set pins_west [expr {[$bank getOrient] in {R0 MX}}]
  foreach iterm [$bank getITerms] {
    if {![string match rd_out* [[$iterm getMTerm] getName]]} {
      continue
    }
    set y [[$iterm getBBox] yMin]
    if {$pins_west} {
      set x [expr {[$box xMin] - $halo}]
    } else {
      set x [expr {[$box xMax] + $halo}]
    }
    foreach inst [register_behind $iterm] {
      set width [[$inst getMaster] getWidth]
      if {$pins_west} {
        set x [expr {$x - $width}]
        $inst setLocation $x $y
      } else {
        $inst setLocation $x $y
        set x [expr {$x + $width}]
      }
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
}
puts "Placed $moved read register cells beside their bank pins"
