# ECO TIMING REPORT
# The SDC is read with the tree built, as the clock tree stage reads it. The
# rounding carry sits in the scaler's own stage, from E4, the shift select
# and the round bits to the lane outputs, ahead of the scaler-to-write group.
proc eco_report {label} {
  if {![info exists ::eco_corner]} {
    define_process_corner -ext_model_index 0 X
    set ::eco_corner 1
  }
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$label.spef
  read_spef $::env(RESULTS_DIR)/$label.spef
  set ::clock_tree_built 1
  source $::env(PART_SDC)
  set_propagated_clock [all_clocks]

  puts "ECO TIMING $label"
  report_worst_slack -max -digits 1
  report_tns -digits 1
  report_worst_slack -min -digits 1
  set scaler_inputs [get_cells -hierarchical {*lane*e4_* *lane*scale_sel* *lane*round_*}]
  set scaler_outputs [get_cells -hierarchical {*lane*out_a_* *lane*out_b_*}]
  report_checks -from $scaler_inputs -to $scaler_outputs -path_delay max -format end -digits 1
  report_checks -path_group scaler_write -path_delay max -format end -digits 1
  report_checks -from $scaler_inputs -to $scaler_outputs -path_delay max -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}
