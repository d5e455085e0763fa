# CLOCK ARRIVALS
# Skew and latency at the top's registers, and the arrival at every macro
# clock pin: the partitions' clk pins and the table memories' clk pins. Each
# corner is reported on its own.
set macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [string match *clk [[$iterm getMTerm] getName]]} {
      lappend macro_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}

# The partitions' clk pins are no registers here: their own latency lies
# behind the pin, so the tree clocks them early on purpose.
if {[info procs ::clock_arrival::sinks] eq ""} {
  source /opt/signoff/sdc.tcl
}
set ::clock_tree_built 1
foreach clock {clk hclk} {
  dict for {corner pins} [::clock_arrival::sinks $clock] {
    set arrivals [dict values $pins]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    puts [format "%s %s: %d registers, latency %.1f to %.1f ps, mean %.1f ps" $corner $clock \
      [llength $arrivals] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean]
  }
}
foreach corner {slow fast} {
  foreach pin $macro_clock_pins {
    with_output_to_variable text {report_arrival -scene $corner -digits 1 $pin}
    if {[regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      puts [format "%s %-28s %6.1f to %6.1f ps" $corner $pin $early $late]
    }
  }
}

# SLACK
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
foreach corner {slow fast} {
  foreach delay {max min} {
    with_output_to_variable text {report_checks -scenes $corner -path_delay $delay -format end -group_path_count 1 -digits 1}
    foreach {-> group endpoint slack} [regexp -all -inline -line {group ([^\n]+)\n(?:.*\n){4}(\S+).* (-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
      puts [format "%s %s %-12s %8.1f ps  %s" $corner $delay "$group" $slack $endpoint]
    }
  }
}

# PARTITION PORTS
# The paths into and out of the partitions at both corners.
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -to [get_pins u_part*/* -filter "direction == input"] -digits 1 -format end -group_path_count 3
  report_checks -scenes $corner -path_delay min -to [get_pins u_part*/* -filter "direction == input"] -digits 1 -format end -group_path_count 3
  report_checks -scenes $corner -path_delay max -from [get_pins u_part*/* -filter "direction == output"] -digits 1 -format end -group_path_count 3
  report_checks -scenes $corner -path_delay min -from [get_pins u_part*/* -filter "direction == output"] -digits 1 -format end -group_path_count 3
}
report_check_types -max_slew -max_capacitance -max_fanout -violators
