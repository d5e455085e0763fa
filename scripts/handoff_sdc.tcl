namespace eval handoff {
  variable work $::env(HANDOFF_WORK)
  variable corner $::env(HANDOFF_CORNER)
  variable others [expr {[info exists ::env(HANDOFF_OTHER_CORNERS)] ? $::env(HANDOFF_OTHER_CORNERS) : ""}]
  variable out [expr {[info exists ::env(HANDOFF_OUT)] ? $::env(HANDOFF_OUT) : ""}]
}
file mkdir $handoff::work

# DESIGN
suppress_msg 1212
foreach lib [concat $::env(HANDOFF_LIBS) $::env(HANDOFF_MACRO_LIBS)] {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

set handoff::macros {}
foreach lib [get_libs *] {
  if {[get_property $lib filename] in $::env(HANDOFF_MACRO_LIBS)} {
    lappend handoff::macros [get_name $lib]
  }
}

# CLOCK ARRIVALS
# {pin latency} of every rising-edge register of the clock at this corner,
# midway between the early and the late arrival. Macros are left out, as the
# tree is not balanced to them.
proc handoff::latencies {clock} {
  foreach other [all_clocks] {
    if {![get_property $other is_virtual]} {
      set_propagated_clock $other
    }
  }
  set edge [sta::time_sta_ui [lindex [[get_clocks $clock] waveform] 0]]
  set found {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
    if {[get_name [get_property $cell library]] in $handoff::macros} continue
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    dict set found [get_full_name $pin] [expr {($early + $late) / 2.0 - $edge}]
  }
  if {![dict size $found]} {
    error "no register takes the rising edge of $clock"
  }
  return $found
}

proc handoff::mean {latencies} {
  return [expr {[tcl::mathop::+ {*}[dict values $latencies]] / [dict size $latencies]}]
}

proc handoff::read_table {file} {
  set channel [open $file]
  set found {}
  foreach line [split [string trim [read $channel]] \n] {
    lassign [split $line \t] pin latency
    dict set found $pin $latency
  }
  close $channel
  return $found
}

# Stands in for the sign-off tool's procedure. Each corner's session writes
# its latencies, and the last one picks for each clock the register whose
# arrival is nearest the mean at every corner. The SDC's delays then count
# from that register's clock pin.
proc at_mean_arrival {clock} {
  set latencies [handoff::latencies $clock]
  set channel [open $handoff::work/$clock.$handoff::corner.tsv w]
  dict for {pin latency} $latencies {
    puts $channel $pin\t$latency
  }
  close $channel
  if {$handoff::out eq ""} {
    return [list -clock $clock]
  }

  set tables [dict create $handoff::corner $latencies]
  foreach corner $handoff::others {
    dict set tables $corner [handoff::read_table $handoff::work/$clock.$corner.tsv]
  }
  set means [dict map {corner table} $tables {handoff::mean $table}]
  set ranked {}
  dict for {pin latency} $latencies {
    set off 0.0
    dict for {corner table} $tables {
      if {![dict exists $table $pin]} {
        set off Inf
        break
      }
      set off [expr {max($off, abs([dict get $table $pin] - [dict get $means $corner]))}]
    }
    lappend ranked [list $off $pin]
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off pin
  if {$off == Inf} {
    error "no register of $clock is timed at every corner"
  }

  set channel [open $handoff::work/$clock.pin w]
  puts -nonewline $channel $pin
  dict for {corner table} $tables {
    puts -nonewline $channel [format "\t%s %.2f %.2f" $corner [dict get $table $pin] [dict get $means $corner]]
  }
  puts $channel ""
  close $channel
  return [list -clock $clock -reference_pin [get_pins $pin]]
}

# CONSTRAINTS
source $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
if {$handoff::out ne ""} {
  write_sdc -no_timestamp -digits 3 $handoff::out
}
