# Times in ps, capacitance in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}

# CLOCK
if {$mode eq "shift"} {
  set period 5000.0
} else {
  set period 904.2
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memory views are typical only, so they get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# MODES
# Functional mode holds the scan mux on its data input and lets each clock gate follow its enable.
# Shift mode moves the chains and forces every clock gate open.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
} else {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# DRIVERS AND LOADS
set inputs [all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $inputs
set_load 10 [all_outputs]

# PORT BUDGETS
# Both sides of every port are registered, rst_n included. The partition keeps
# 300 ps of the cycle and the top's wire and registers get the rest (40% of
# the cycle in shift).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
if {$mode eq "shift"} {
  set outside_ps [expr {0.4 * $period}]
} else {
  set outside_ps [expr {$period - 300.0}]
}
set_input_delay {*}$outside -max $outside_ps [all_inputs -no_clocks]
set_input_delay {*}$outside -min 0 [all_inputs -no_clocks]
set_output_delay {*}$outside -max $outside_ps [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# BANK WRITE PATHS
# Kept as a group of their own, so that every run reports the slack that the
# rounding change will need on the scaler-to-write-register paths.
set scaler_regs [get_cells -hierarchical {*lane*out_a_* *lane*out_b_*}]
set write_regs [get_cells -hierarchical {*xbar*wr_data*}]
group_path -name scaler_write -from $scaler_regs -to $write_regs
