# PLACED TIMING
# Slow corner only, with wire estimates from placement.
foreach lib $::env(SLOW_LIBS) {
  read_liberty $lib
}
read_db $::env(ODB_FILE)
read_sdc $::env(SDC_FILE)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_group scaler_write -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 1 -format end -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
