# Times in ps
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {![info exists period]} {
  set period [expr {$mode eq "shift" ? 5000.0 : 500.0}]
}

create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]
set_input_delay -clock clk -max [expr {0.4 * $period}] [get_ports din]
set_input_delay -clock clk -min 60 [get_ports din]
set_output_delay -clock clk -max [expr {0.4 * $period}] [get_ports dout]
set_output_delay -clock clk -min 0 [get_ports dout]
