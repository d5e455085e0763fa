# Times in ps, capacitance in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
if {$mode eq "shift"} {
  set clk_period 5000.0
  set hclk_period 5000.0
} else {
  set clk_period 904.2
  set hclk_period 2500.0
}
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 27 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table macros' view is typical only, so it gets twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# MODES
# Functional mode holds the scan muxes on their data inputs and lets each clock
# gate follow its enable. Shift mode moves the chains and forces every clock
# gate open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT DELAYS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ahb [at_mean_arrival hclk]
set sample_ports [get_ports {smp*_valid smp*_data[*]}]
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_last res_data[*]}]
set ahb_inputs [get_ports {hsel haddr[*] hwrite htrans[*] hsize[*] hready hwdata[*]}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] irq}]
set test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set test_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]

# The last scan chain threads the hclk registers, so its ports take the AHB
# clock's test budget.
set ahb_test_inputs [get_ports {scan_in[15]}]
set ahb_test_outputs [get_ports {scan_out[15]}]

set_input_delay {*}$ahb -max [expr {0.4 * $hclk_period}] $ahb_test_inputs
set_input_delay {*}$ahb -min 0 $ahb_test_inputs
set_output_delay {*}$ahb -max [expr {0.4 * $hclk_period}] $ahb_test_outputs
set_output_delay {*}$ahb -min 0 $ahb_test_outputs
if {$mode eq "shift"} {
  set_input_delay {*}$core -max [expr {0.4 * $clk_period}] [concat $sample_ports $result_inputs $test_inputs]
  set_input_delay {*}$ahb -max [expr {0.4 * $hclk_period}] $ahb_inputs
  set_output_delay {*}$core -max [expr {0.4 * $clk_period}] [concat $result_outputs $test_outputs]
  set_output_delay {*}$ahb -max [expr {0.4 * $hclk_period}] $ahb_outputs
} else {
  set_input_delay {*}$core -max 400 $sample_ports
  set_input_delay {*}$core -max 450 $result_inputs
  set_output_delay {*}$core -max 450 $result_outputs
  set_input_delay {*}$ahb -max 900 $ahb_inputs
  set_output_delay {*}$ahb -max 900 $ahb_outputs
  set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $test_inputs
  set_output_delay {*}$core -max [expr {0.4 * $clk_period}] $test_outputs
}
set_input_delay {*}$core -min 0 [concat $sample_ports $result_inputs $test_inputs]
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$core -min 0 [concat $result_outputs $test_outputs]
set_output_delay {*}$ahb -min 0 $ahb_outputs

# RESETS
# rst_n and hresetn are asserted and released asynchronously and carry no
# port budget in functional mode. In test mode the synchronizers are bypassed
# and the pins drive every register's reset, so shift mode gives them the
# test inputs' budget.
set reset_ports [get_ports {rst_n hresetn}]
set synchronizers [get_pins -hierarchical {*u_rst_sync*_stage*/RESETN}]
if {$mode eq "shift"} {
  set_input_delay {*}$core -max [expr {0.4 * $clk_period}] $reset_ports
  set_input_delay {*}$core -min 0 $reset_ports
}

# The reset pins reach the synchronizers' asynchronous clears, which have no
# budget of their own. Their wire is bounded to one core cycle.
set_max_delay -ignore_clock_latency -from $reset_ports -to $synchronizers $clk_period

# A synchronizer takes its clear at any time, so hold (removal) is not checked.
set_false_path -hold -from $reset_ports -to $synchronizers

# Each synchronizer ends in a register without clear, so the resets that the
# other registers see start at a clock pin and are timed as ordinary paths of
# their own clock. Nothing here excepts them.

# CLOCK CROSSINGS
# clk and hclk are asynchronous. Every path between them is a four-phase
# handshake or a synchronizer in cfg_cdc whose held data is stable for at
# least two cycles of the receiving clock after the request is synchronized.
# Each path is bounded to one core cycle, so that held data always settles
# before the synchronized request that qualifies it, and hold is not checked
# because the receiving side never samples data in the cycle it changes.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk] $clk_period
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk] $clk_period
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
