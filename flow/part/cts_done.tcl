# MEMORY CLOCK PINS
# The tree builder gives each memory clock pin a leaf of its own on the
# register tree, balanced with the registers. Their arrivals are printed with
# the tree's figures below.
set memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [string match *clk [[$iterm getMTerm] getName]]} {
        lappend memory_clock_pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}

# SCAN ORDER
# The chains are threaded again along the tree, before the repair, so that
# nearly every scan input shares its clock leaf with the flop that feeds it.
source $::env(PART_FLOW)/../common/scan.tcl
scan_order_by_leaf [ord::get_db_block] $::env(SCAN_CHAINS)

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that the port delays count
# from the registers' mean clock arrival at each corner.
source $::env(PART_FLOW)/hold_margins.tcl
read_part_sdc $::env(PORT_HOLD_MARGIN)
estimate_parasitics -placement

# REPAIR
repair_timing_helper
read_part_sdc
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# TREE AND SLACK
report_clock_skew -digits 1
report_clock_latency -digits 1
foreach pin $memory_clock_pins {
  puts "$pin: [format %.1f [get_property [get_pins $pin] arrival_max_rise]] ps"
}
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
