# SCAN HELPERS
# Shared by both levels' scan hooks.

# The root of a flop's clock, through clock gates and the tree's buffers and
# inverters.
proc clock_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return [$net getName]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return [$net getName]
    }
  }
}

# A plain flop replaced by the given scan flop under the same name, with its
# data, clock and output nets kept and its enable on scan_enable.
proc swap_scan_flop {block inst scan_master scan_enable} {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
}

# A chain from its scan input to its scan output, traced back from the
# output: its elements ({flop INST} or {part INST CHAIN} for a partition's
# chain), and the buffers that it passes.
proc scan_chain_trace {block index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set elements {}
  set buffers {}
  while {"scan_in\[$index\]" ni [lmap bterm [$net getBTerms] {$bterm getName}]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "scan chain $index: net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]]} {
      lappend elements [list flop $inst]
      set input [$inst findITerm SI]
    } elseif {[string match BUF* [$master getName]]} {
      lappend buffers $inst
      set input [$inst findITerm A]
    } elseif {[$master isBlock] && [regexp {^scan_out\[([0-9]+)\]$} [[$driver getMTerm] getName] -> chain]} {
      lappend elements [list part $inst $chain]
      set input [$inst findITerm "scan_in\[$chain\]"]
    } else {
      error "scan chain $index: [$inst getName] ([$master getName]) on the chain"
    }
    set net [$input getNet]
  }
  return [list [lreverse $elements] $buffers]
}

# CLOCK TREE ORDER
# A clock net's branch: the scan flops that it clocks, the branches behind
# its buffers, inverters and clock gates, and the mean location of all the
# flops below it.
proc clock_branch {net} {
  set flops {}
  set branches {}
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y]
      incr count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    } elseif {[regexp {^(BUF|INV|CKINV|ICG)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set branch [clock_branch [$output getNet]]
          if {[dict get $branch count] > 0} {
            lappend branches $branch
            incr count [dict get $branch count]
            set sum_x [expr {$sum_x + [dict get $branch x] * [dict get $branch count]}]
            set sum_y [expr {$sum_y + [dict get $branch y] * [dict get $branch count]}]
          }
        }
      }
    }
  }
  set x [expr {$count ? $sum_x / $count : 0}]
  set y [expr {$count ? $sum_y / $count : 0}]
  return [dict create flops $flops branches $branches count $count x $x y $y]
}

# The flops of a branch in the order that a walk from (x, y) meets them: the
# nearest flop or branch next, and a branch whole before the walk goes on,
# so that each leaf's flops come together and neighbouring leaves share as
# much of the tree as they can. Returns the flops and where the walk ended.
proc clock_branch_order {branch x y} {
  set items {}
  foreach flop [dict get $branch flops] {
    lappend items [list flop {*}$flop]
  }
  foreach sub [dict get $branch branches] {
    lappend items [list branch $sub [dict get $sub x] [dict get $sub y]]
  }
  set ordered {}
  while {[llength $items]} {
    set best 0
    set best_distance inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 2] - $x) + abs([lindex $item 3] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] kind object item_x item_y
    set items [lreplace $items $best $best]
    if {$kind eq "flop"} {
      lappend ordered $object
      set x $item_x
      set y $item_y
    } else {
      lassign [clock_branch_order $object $x $y] flops x y
      lappend ordered {*}$flops
    }
  }
  return [list $ordered $x $y]
}

# SCAN ORDER BY CLOCK LEAF
# In each run of flops between a chain's ports and partition chains, the
# first and last flop, which face those, stay, and the flops between them
# are threaded again in the order of a walk of their clock's tree, so that
# nearly every scan input takes its data from a flop on its own leaf. Ports,
# chain lengths and partition chains stay as they are. Buffers that
# placement put between two flops of the old order are removed.
proc scan_order_by_leaf {block chain_count} {
  set rank {}
  set core [$block getCoreArea]
  set moved 0
  set stale {}
  for {set index 0} {$index < $chain_count} {incr index} {
    lassign [scan_chain_trace $block $index] elements buffers
    lappend stale {*}$buffers
    lappend elements [list end]
    set run {}
    foreach element $elements {
      if {[lindex $element 0] eq "flop"} {
        lappend run [lindex $element 1]
        continue
      }
      if {[llength $run] > 3} {
        set clock [clock_root [[[lindex $run 0] findITerm CLK] getNet]]
        if {![dict exists $rank $clock]} {
          set walk [lindex [clock_branch_order [clock_branch [$block findNet $clock]] [$core xMax] [$core yMin]] 0]
          set position 0
          foreach inst $walk {
            dict set rank $clock $inst $position
            incr position
          }
        }
        set inner {}
        foreach inst [lrange $run 1 end-1] {
          lappend inner [list $inst [dict get $rank $clock $inst]]
        }
        set inner [lmap item [lsort -integer -index 1 $inner] {lindex $item 0}]
        if {[scan_gap [lindex $run 0] [lindex $inner end]] + [scan_gap [lindex $inner 0] [lindex $run end]] <
            [scan_gap [lindex $run 0] [lindex $inner 0]] + [scan_gap [lindex $inner end] [lindex $run end]]} {
          set inner [lreverse $inner]
        }
        set previous [[[lindex $run 0] findITerm QN] getNet]
        foreach inst [concat $inner [list [lindex $run end]]] {
          [$inst findITerm SI] connect $previous
          set previous [[$inst findITerm QN] getNet]
          if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
          }
        }
        incr moved [llength $inner]
      }
      set run {}
    }
  }

  set removed 0
  foreach buffer $stale {
    set output [[$buffer findITerm Y] getNet]
    if {[llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
  puts "Scan order by clock leaf: $moved flops threaded again, $removed buffers removed"
}

# Manhattan distance between two instances, in DBU.
proc scan_gap {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
