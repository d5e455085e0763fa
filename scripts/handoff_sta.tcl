namespace eval check {
  variable stage [expr {[info exists ::env(HANDOFF_STA_STAGE)] ? $::env(HANDOFF_STA_STAGE) : "run"}]
  variable dir $::env(HANDOFF_DIR)
  variable design $::env(HANDOFF_DESIGN)
  variable out $::env(HANDOFF_STA_OUT)
  variable modes [expr {[info exists ::env(HANDOFF_MODES)] ? $::env(HANDOFF_MODES) : "func shift"}]
  variable tolerance [expr {[info exists ::env(HANDOFF_TOLERANCE)] ? $::env(HANDOFF_TOLERANCE) : 1.0}]
}
file mkdir $check::out

proc check::fail {message} {
  puts "HANDOFF STA FAIL: $message"
  exit 1
}

# A self-test names its own SDC for a mode with HANDOFF_SDC_MODE.
proc check::sdc {mode} {
  if {[info exists ::env(HANDOFF_SDC_$mode)]} {
    return $::env(HANDOFF_SDC_$mode)
  }
  return [file join $check::dir $check::design $check::design.$mode.sdc]
}

proc check::spef {corner} {
  set name [dict get {SS slow FF fast} $corner]
  return [file join $check::dir $check::design ${check::design}_$name.spef]
}

# CORNER AND MODE SESSION
if {$check::stage eq "session"} {
  set corner $::env(HANDOFF_CORNER)
  set mode $::env(HANDOFF_MODE)
  set side [expr {$corner eq "SS" ? "max" : "min"}]

  suppress_msg 1212
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty $lib
  }
  read_verilog [file join $check::dir $check::design $check::design.v]
  link_design $::env(HANDOFF_TOP)
  read_spef [check::spef $corner]

  set file [check::sdc $mode]
  if {[catch {read_sdc $file} message]} {
    check::fail "$mode $corner: $file does not read: $message"
  }
  if {![llength [all_clocks]]} {
    check::fail "$mode $corner: $file defines no clock"
  }

  # These two checks are the timer's settings, not the SDC's, and sign-off
  # turns both on.
  set ::sta_recovery_removal_checks_enabled 1
  set ::sta_gated_clock_checks_enabled 1

  set worst [worst_slack -$side]
  report_checks -path_delay $side -group_path_count 3 -format full_clock_expanded -digits 2 \
    > $check::out/$mode.$corner.rpt
  set channel [open $check::out/$mode.$corner.slack w]
  puts $channel $worst
  close $channel
  exit 0
}

# INPUTS
set check::problems {}
set check::inputs [list [file join $check::dir $check::design $check::design.v] $::env(HANDOFF_SIGNOFF_RUN)/report.json]
foreach corner {SS FF} {
  lappend check::inputs [check::spef $corner] {*}$::env(HANDOFF_LIBS_$corner)
}
foreach mode $check::modes {
  lappend check::inputs [check::sdc $mode]
}
foreach file $check::inputs {
  if {![file readable $file]} {
    lappend check::problems "missing $file"
  }
}

# The hand-off SDC stands alone. It sources nothing, and the sign-off tool's
# SDC procedures in particular are absent at chip integration.
foreach mode $check::modes {
  set file [check::sdc $mode]
  if {![file readable $file]} continue
  set channel [open $file]
  set number 0
  while {[gets $channel line] >= 0} {
    incr number
    if {[regexp {^\s*(source|read_sdc)\M|at_mean_arrival|mean_clock_arrival|/opt/signoff} $line]} {
      lappend check::problems "$file:$number still depends on the sign-off tool's SDC procedures or another file: [string trim $line]"
    }
  }
  close $channel
}
if {[llength $check::problems]} {
  foreach problem $check::problems {
    puts "HANDOFF STA FAIL: $problem"
  }
  exit 1
}

package require json
set channel [open $::env(HANDOFF_SIGNOFF_RUN)/report.json]
set check::figures [dict get [json::json2dict [read $channel]] figures]
close $channel

# SESSIONS
set check::rows {}
foreach mode $check::modes {
  foreach corner {SS FF} {
    set kind [expr {$corner eq "SS" ? "setup" : "hold"}]
    set key ${kind}_slack_${mode}_${corner}_ns
    set log $check::out/$mode.$corner.log
    file delete -force $check::out/$mode.$corner.slack
    set status [catch {exec env HANDOFF_STA_STAGE=session HANDOFF_CORNER=$corner HANDOFF_MODE=$mode \
      [info nameofexecutable] -no_splash -exit [info script] > $log 2>@1}]
    set found -
    if {[file readable $check::out/$mode.$corner.slack]} {
      set channel [open $check::out/$mode.$corner.slack]
      set found [string trim [read $channel]]
      close $channel
    }
    set expected -
    if {[dict exists $check::figures $key]} {
      set expected [expr {[dict get $check::figures $key] * 1000.0}]
    }
    # Every name in the SDC and the SPEF must be found, as in sign-off.
    set unmatched {}
    if {[file readable $log]} {
      set channel [open $log]
      set unmatched [regexp -all -inline -line {^Warning.* not found.*$} [read $channel]]
      close $channel
    }
    set verdict ok
    if {$status || ![string is double -strict $found]} {
      set verdict failed
      puts [exec tail -n 5 $log]
      lappend check::problems "$mode $corner session failed, see $log"
    } elseif {[llength $unmatched]} {
      set verdict failed
      lappend check::problems "$mode $corner: [llength $unmatched] names not found, first [lindex $unmatched 0]"
    } elseif {$expected eq "-"} {
      set verdict failed
      lappend check::problems "$::env(HANDOFF_SIGNOFF_RUN)/report.json has no $key"
    } elseif {abs($found - $expected) > $check::tolerance} {
      set verdict off
      lappend check::problems [format "%s %s %s: %.2f ps against %.2f ps in sign-off" $mode $corner $kind $found $expected]
    }
    set cells [list $expected $found -]
    if {$verdict ne "failed"} {
      set cells [list [format %.2f $expected] [format %.2f $found] [format %+.2f [expr {$found - $expected}]]]
    }
    lappend check::rows [format "%-15s %-6s %-3s %-6s %10s %10s %8s  %s" $check::design $mode $corner $kind {*}$cells $verdict]
  }
}

# SUMMARY
puts [format "%-15s %-6s %-3s %-6s %10s %10s %8s  %s" design mode cor check sign-off sta gap verdict]
puts [join $check::rows \n]
set channel [open $check::out/summary.txt w]
puts $channel [join $check::rows \n]
close $channel
foreach problem $check::problems {
  puts "HANDOFF STA FAIL: $problem"
}
if {[llength $check::problems]} {
  exit 1
}
puts "HANDOFF STA PASS: $check::design within $check::tolerance ps of $::env(HANDOFF_SIGNOFF_RUN)"
exit 0
