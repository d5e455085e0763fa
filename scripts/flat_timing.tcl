namespace eval flat {
  variable stage [expr {[info exists ::env(FLAT_STAGE)] ? $::env(FLAT_STAGE) : "run"}]
  variable out $::env(FLAT_OUT)
  variable top $::env(FLAT_TOP)
  variable part $::env(FLAT_PART)
  variable copies $::env(FLAT_COPIES)
  variable unmatched {}
  variable watching 0
}
file mkdir $flat::out

proc flat::fail {message} {
  puts "FLAT FAIL: $message"
  exit 1
}

# Sign-off writes OUT/parasitics/CORNER.spef at each level.
proc flat::spef {level corner} {
  return [file join $::env(FLAT_[string toupper $level]_PARASITICS) $corner.spef]
}

proc flat::spef_design {file} {
  set channel [open $file]
  set design ""
  for {set count 0} {$count < 20 && [gets $channel line] >= 0} {incr count} {
    if {[regexp {^\*DESIGN\s+"?([^"\s]+)"?} $line -> design]} break
  }
  close $channel
  return $design
}

proc flat::ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

proc flat::scope {pin} {
  set head [lindex [split $pin /] 0]
  if {$head in $flat::copies && [string first / $pin] > 0} {
    return $head
  }
  return top
}

proc flat::loads {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "wire"} {
      lappend found [$edge to_pin]
    }
  }
  $edges finish
  return $found
}

proc flat::clock_outputs {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ne "wire" && [sta::is_clock [$edge to_pin]]} {
      lappend found [$edge to_pin]
    }
  }
  $edges finish
  return [lsort -unique $found]
}

proc flat::mean_arrival {pins} {
  set times {}
  set step [expr {max(1, [llength $pins] / 200)}]
  for {set at 0} {$at < [llength $pins]} {incr at $step} {
    with_output_to_variable text {report_arrival [lindex $pins $at]}
    if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend times [expr {($early + $late) / 2.0}]
    }
  }
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
}

# The placed top has no clock tree yet. Its own clock sinks are made ideal at
# the partitions' mean clock arrival, as the top's tree will be balanced to
# them, and the wires into the partitions get no delay and a fixed slew.
proc flat::ideal_top_clocks {slew} {
  set first [lindex $flat::copies 0]
  foreach clock [all_clocks] {
    # The whole network is traced before the first assignment, which would
    # have the timer find the clocks again for every pin after it.
    set entries {}
    set sinks {}
    set waiting [$clock sources]
    while {[llength $waiting]} {
      set waiting [lassign $waiting driver]
      foreach load [flat::loads $driver] {
        if {[flat::scope [get_full_name $load]] eq "top"} {
          lappend sinks $load
          lappend waiting {*}[flat::clock_outputs $load]
        } else {
          dict lappend entries $driver $load
        }
      }
    }
    dict for {driver loads} $entries {
      set_assigned_delay -net -from $driver -to $loads 0
      set_assigned_transition $slew $loads
    }
    set inner {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
      if {[string match $first/* [get_full_name $pin]]} {
        lappend inner $pin
      }
    }
    set latency [flat::mean_arrival $inner]
    if {$latency eq ""} {
      set latency 0.0
    }
    if {[llength $sinks]} {
      set_clock_latency -clock $clock $latency $sinks
      set_assigned_transition $slew $sinks
    }
    puts [format "%s: %d top sinks ideal at %.1f ps" [get_name $clock] [llength $sinks] $latency]
  }
}

# ESTIMATED TOP PARASITICS
# Development only: the placed top has no extraction yet, so its nets are
# estimated from the placement, and the netlist is written from the same
# database so that the names agree.
if {$flat::stage eq "estimate"} {
  foreach lib $::env(FLAT_LIBS) {
    read_liberty $lib
  }
  foreach lef $::env(FLAT_LEFS) {
    read_lef $lef
  }
  read_def $::env(FLAT_DEF)
  source $::env(FLAT_RC)
  file mkdir $flat::out/parasitics
  estimate_parasitics -placement -spef_file $flat::out/parasitics/SS.spef
  file copy -force $flat::out/parasitics/SS.spef $flat::out/parasitics/FF.spef
  write_verilog -remove_cells {TAPCELL*} $flat::out/$flat::top.v
  exit 0
}

# INPUTS
set flat::corners {SS FF}
set flat::modes $::env(FLAT_MODES)
set flat::inputs [list $::env(FLAT_SDC) $::env(FLAT_TOP_NETLIST) $::env(FLAT_PART_NETLIST)]
foreach corner $flat::corners {
  lappend flat::inputs [flat::spef top $corner] [flat::spef part $corner] {*}$::env(FLAT_LIBS_$corner)
}

# CORNER AND MODE SESSION
if {$flat::stage eq "session"} {
  set corner $::env(FLAT_CORNER)
  set mode $::env(FLAT_MODE)
  set side [expr {$corner eq "SS" ? "max" : "min"}]
  set facts [open $flat::out/$mode.$corner.tsv w]

  foreach lib $::env(FLAT_LIBS_$corner) {
    read_liberty $lib
  }
  read_verilog $::env(FLAT_PART_NETLIST)
  read_verilog $::env(FLAT_TOP_NETLIST)
  link_design $flat::top

  read_spef [flat::spef top $corner]
  foreach copy $flat::copies {
    read_spef -path $copy [flat::spef part $corner]
  }

  # Every query in the constraints must find something, as in sign-off.
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    set flat::real($command) [namespace origin $command]
    proc ::$command {args} [format {
      set found [$::flat::real(%1$s) {*}$args]
      if {$::flat::watching && ![llength $found]} {
        lappend ::flat::unmatched [concat %1$s $args]
      }
      return $found
    } $command]
  }

  # CONSTRAINTS
  set ::env(SIGNOFF_MODE) $mode
  set ::env(SIGNOFF_CORNER) $corner
  set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
  set ::clock_tree_built 1
  set flat::watching 1
  source $::env(FLAT_SDC)
  set flat::watching 0
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
  set_operating_conditions -analysis_type on_chip_variation
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  if {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED)} {
    flat::ideal_top_clocks 30
  }

  # The constraints asked for clock arrivals before their port loads were set,
  # and the timer keeps the reduced nets from then, so the top's parasitics
  # are read again.
  read_spef [flat::spef top $corner]

  foreach query $flat::unmatched {
    puts $facts "unmatched\t$query"
  }

  # PARASITIC ANNOTATION
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found \d+ unannotated.*Found \d+ partially unannotated} $annotation]} {
    flat::fail "cannot read the parasitic annotation report"
  }
  # Extraction writes no wire for a driver without loads, which is no fault.
  set listing [open $flat::out/$mode.$corner.unannotated w]
  set bare 0
  set partial 0
  set listed 0
  set unloaded 0
  foreach line [split $annotation \n] {
    set name [string trim $line]
    if {[regexp {^Found (\d+) partially} $name]} {
      set listed 1
      continue
    }
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[catch {expr {[string first / $name] < 0 ? [sta::get_port_pin_error pin [get_ports $name]] : [get_pins $name]}} pin]} {
      incr bare
    } elseif {![llength [flat::loads $pin]]} {
      incr unloaded
      continue
    } elseif {$listed} {
      incr partial
    } else {
      incr bare
    }
    puts $listing [expr {$listed ? "partial" : "none"}]\t$name
  }
  close $listing
  puts $facts "annotation\t$bare\t$partial\t$unloaded"

  # SLACK
  # Setup and hold at SS, hold at FF, each with its own facts and paths.
  set sides [expr {$corner eq "SS" ? {max min} : {min}}]
  foreach side $sides {
    set worst [sta::worst_slack_cmd $side]
    set total [sta::total_negative_slack_cmd $side]
    # The sign goes with the figure, since a slack of -0.04 ps prints as -0.0.
    puts $facts "slack\t$side\t[flat::ps $worst]\t[flat::ps $total]\t[expr {$worst < 0}]"

    # Worst path to each endpoint, kept by the levels that it starts and ends in.
    set ends [find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 -sort_by_slack]
    puts $facts "endpoints\t$side\t[llength $ends]"
    array unset found
    array unset pins
    foreach end $ends {
      set from [get_full_name [get_property $end startpoint]]
      set to [get_full_name [get_property $end endpoint]]
      set start [flat::scope $from]
      set finish [flat::scope $to]
      if {$start eq $finish} {
        set keys [list within,$start]
      } else {
        set keys [list crossing,all]
        foreach scope [list $start $finish] {
          if {$scope ne "top"} {
            lappend keys crossing,$scope
          }
        }
      }
      if {$start eq $finish} {
        lappend keys within,all
      }
      foreach key $keys {
        if {![info exists found($key)]} {
          set found($key) [list [flat::ps [$end slack]] $from $to]
          set pins($key) [list [get_property $end startpoint] [get_property $end endpoint]]
        }
      }
    }
    foreach key [lsort [array names found]] {
      lassign [split $key ,] kind scope
      puts $facts "worst\t$side\t$kind\t$scope\t[join $found($key) \t]"
    }

    set report $flat::out/$mode.$corner.$side.paths.rpt
    report_checks -path_delay $side -group_path_count 5 -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $report
    foreach key {within,all crossing,all} {
      if {[info exists pins($key)]} {
        lassign $pins($key) from to
        report_checks -path_delay $side -through $from -to $to -format full_clock_expanded \
          -fields {slew cap} -digits 1 >> $report
      }
    }
  }

  puts $facts "end"
  close $facts
  exit 0
}

# MISSING AND MISMATCHED FILES
set flat::problems {}
foreach file $flat::inputs {
  if {![file readable $file]} {
    lappend flat::problems "missing $file"
  }
}
foreach corner $flat::corners {
  foreach level {top part} {
    set file [flat::spef $level $corner]
    if {![file readable $file]} continue
    set design [flat::spef_design $file]
    set wanted [expr {$level eq "top" ? $flat::top : $flat::part}]
    if {$design ne $wanted} {
      lappend flat::problems "$file holds parasitics of '$design', not of $wanted"
    }
  }
}
if {[llength $flat::problems]} {
  foreach problem $flat::problems {
    puts "FLAT FAIL: $problem"
  }
  exit 1
}

# SESSIONS
# One session for each corner and mode, so that a corner's Liberty never
# mixes with another's, as in sign-off.
set flat::timer [info nameofexecutable]
set flat::threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]
set flat::results {}
foreach mode $flat::modes {
  foreach corner $flat::corners {
    set ::env(FLAT_STAGE) session
    set ::env(FLAT_CORNER) $corner
    set ::env(FLAT_MODE) $mode
    set log $flat::out/$mode.$corner.log
    file delete -force $flat::out/$mode.$corner.tsv
    set began [clock seconds]
    set status [catch {exec $flat::timer -exit -no_init -threads $flat::threads [info script] > $log 2>@1}]
    puts [format "%s %s: %d s" $mode $corner [expr {[clock seconds] - $began}]]
    set facts {}
    if {[file readable $flat::out/$mode.$corner.tsv]} {
      set channel [open $flat::out/$mode.$corner.tsv]
      set facts [split [string trim [read $channel]] \n]
      close $channel
    }
    if {$status || [lindex $facts end] ne "end"} {
      lappend flat::problems "$mode $corner session failed, see $log"
      puts [exec tail -n 8 $log]
    }
    dict set flat::results $mode $corner $facts
  }
}

# SUMMARY
set flat::orient {}
foreach copy $flat::copies {
  dict set flat::orient $copy ""
}
if {[info exists ::env(FLAT_DEF)] && [file readable $::env(FLAT_DEF)]} {
  set names {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
  foreach line [split [exec grep -F " $flat::part + " $::env(FLAT_DEF)] \n] {
    if {[regexp {^\s*-\s+(\S+)\s+\S+\s+\+\s+\S+\s+\(\s*\S+\s+\S+\s*\)\s+(\S+)} $line -> copy orientation]
        && [dict exists $flat::orient $copy] && [dict exists $names $orientation]} {
      dict set flat::orient $copy [dict get $names $orientation]
    }
  }
}

set flat::row "%-6s %-12s %9s %9s %12s  %-9s %9s %9s"
foreach copy $flat::copies {
  append flat::row " %8s"
}
set flat::lines [list [format $flat::row mode check all total unannotated kind worst top {*}$flat::copies]]
if {[string trim [join [dict values $flat::orient]]] ne ""} {
  lappend flat::lines [format $flat::row "" "" "" "" "" "" "" "" {*}[dict values $flat::orient]]
}
set flat::paths {}
foreach mode $flat::modes {
  foreach corner $flat::corners {
    set facts [dict get $flat::results $mode $corner]
    set bare -
    foreach fact $facts {
      set fields [split $fact \t]
      switch -- [lindex $fields 0] {
        annotation {
          set bare [expr {[lindex $fields 1] + [lindex $fields 2]}]
          if {$bare} {
            lappend flat::problems "$mode $corner: [lindex $fields 1] drivers without parasitics and [lindex $fields 2] with part of them, see $flat::out/$mode.$corner.unannotated"
          }
        }
        unmatched {
          lappend flat::problems "$mode $corner: nothing matches [lindex $fields 1]"
        }
      }
    }
    foreach side [expr {$corner eq "SS" ? {max min} : {min}}] {
      set check [expr {$side eq "max" ? "setup ($corner)" : "hold ($corner)"}]
      set worst -
      set total -
      set below_zero 0
      array unset cell
      foreach fact $facts {
        set fields [split $fact \t]
        if {[lindex $fields 1] ne $side} continue
        switch -- [lindex $fields 0] {
          slack {
            lassign $fields - - worst total below_zero
          }
          worst {
            lassign $fields - - kind scope slack from to
            set cell($kind,$scope) $slack
            if {$scope eq "all"} {
              lappend flat::paths [format "%-6s %-12s %-9s %9s  %s -> %s" $mode $check $kind $slack $from $to]
            }
          }
        }
      }
      if {$worst eq "-"} {
        lappend flat::problems "no $check slack in $mode"
      } elseif {$below_zero} {
        lappend flat::problems "negative slack, $check in $mode: $worst ps"
      }
      foreach kind {within crossing} {
        set values {}
        foreach scope [list all top {*}$flat::copies] {
          lappend values [expr {[info exists cell($kind,$scope)] ? $cell($kind,$scope) : "-"}]
        }
        if {$kind eq "within"} {
          lappend flat::lines [format $flat::row $mode $check $worst $total $bare $kind {*}$values]
        } else {
          lappend flat::lines [format $flat::row "" "" "" "" "" $kind {*}$values]
        }
      }
    }
  }
}

puts ""
puts "Flat timing of $flat::top with $flat::part at [join $flat::copies {, }], slack in ps"
if {[info exists ::env(FLAT_ESTIMATED)] && $::env(FLAT_ESTIMATED)} {
  puts "The top's parasitics are estimated from its placement, not extracted: a development run only."
}
puts ""
puts [join $flat::lines \n]
puts ""
puts "Worst paths (within: start and end at one level; crossing: across a partition boundary)"
puts [join $flat::paths \n]
puts ""
foreach problem $flat::problems {
  puts "FLAT FAIL: $problem"
}
if {[llength $flat::problems]} {
  exit 1
}
puts "FLAT PASS"
exit 0
