# CONSTRAINTS WITHOUT THE HOLD MARGINS
read_part_sdc

# SLACK AT GLOBAL ROUTE
# Detailed routing starts only from a clean global route with timing nearly
# met, so the figures are printed here, on global route parasitics.
estimate_parasitics -global_routing
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
