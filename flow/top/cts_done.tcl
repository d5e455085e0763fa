# SCAN ORDER
# The top's flops on each chain are threaded again along the tree, before
# the repair, so that nearly every scan input shares its clock leaf with the
# flop that feeds it. The flops at the ports and beside the partitions' scan
# pins stay where the stitch put them.
source $::env(TOP_FLOW_DIR)/../common/scan.tcl
scan_order_by_leaf [ord::get_db_block] $::env(SCAN_CHAINS)

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that the port delays count
# from the registers' mean clock arrival at each corner.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Before the chains followed the tree, the scan inputs' hold repair alone
# took more buffers than the default limit (a fifth of the instances), which
# stopped the repair short of its margin on 1,251 endpoints. The limit stays
# raised.
repair_timing_helper -max_buffer_percent 40

# SHIFT-MODE HOLD
# Shift mode gives the reset pins a port budget that functional mode does not
# time (the test-mode bypass from rst_n to the registers' reset multiplexers),
# so hold is repaired in shift mode as well, with the same margin. Flat timing
# takes the ports' reference over both levels' registers and read one such
# path 0.05 ps short without it. The functional SDC is then read back, since
# the later stages and the written SDC are functional.
set ::env(SIGNOFF_MODE) shift
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -hold
unset ::env(SIGNOFF_MODE)
# Only shift mode gives the reset pins input delays. Reading the functional
# SDC again would leave them in place (2 ns after clk, on paths that the
# test-mode reset multiplexer leaves open), and the later stages' repair
# would chase them, so they go first.
unset_input_delay -clock clk $reset_ports
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PORT BUFFERS
# The repair can take out an input's port buffer where the loads sit close to
# the pin (rst_n), and sign-off wants a buffer at every switching port. Such
# an input gets its buffer back, and dont_touch keeps it through the repairs
# at global route.
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set name [regsub -all {[][]} [$bterm getName] _]
    set buffer [insert_buffer -buffer_cell BUFx4_ASAP7_75t_SL -net [get_nets -of_objects [get_ports [$bterm getName]]] \
      -buffer_name ${name}_buffer -net_name ${name}_net]
    set_dont_touch $buffer
    puts "Buffered input [$bterm getName] again"
  }
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(TOP_FLOW_DIR)/clock_report.tcl
