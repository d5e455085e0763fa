# CLOCK WIRE ESTIMATE
# The tree is routed on M4 and up, and its long runs go upright on M5, whose
# resistance is under half of the platform's default clock wire.
set_wire_rc -clock -layer M5

# SCAN OUTPUT BUFFERS
# The chains are stitched after the ports got their buffers, so each scan
# output hangs on the last register of its chain, beside the logic that the
# register feeds. A buffer at the east edge, like those of the other outputs,
# drives each scan output alone.
set block [ord::get_db_block]
set buffer_x [expr {[ord::dbu_to_microns [[$block getCoreArea] xMax]] - 2.0}]
foreach bterm [$block getBTerms] {
  if {![string match scan_out* [$bterm getName]]} {
    continue
  }
  set pin_box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set buffer_y [ord::dbu_to_microns [$pin_box yCenter]]
  insert_buffer -buffer_cell BUFx3_ASAP7_75t_SL -load_pins [get_ports [$bterm getName]] \
    -buffer_name scan_out_buffer -net_name scan_out_net -location [list $buffer_x $buffer_y]
}
