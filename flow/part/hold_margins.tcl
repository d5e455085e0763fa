# HOLD MARGINS OF PORTS AND MEMORIES
# Paths between registers are repaired to HOLD_SLACK_MARGIN. Input ports and
# the memories' data pins are repaired PORT_HOLD_MARGIN further, because
# their hold moved by up to 16 ps (ports) and 17 ps (memories) between the
# flow's estimate and sign-off, against 7 ps for paths between registers near
# the margin. The ports' reference register changes with the extraction, and
# a memory pin's 50 ps of hold takes a long chain of buffers whose estimate
# strays. The margins hold for the repairs only: reading the SDC without
# them takes them off again.

# The SDC with the tree built, with or without the extra hold margins. A
# pin's own hold uncertainty takes the place of the clock's 8 ps, so the
# memories' clock pins get the sum.
proc read_part_sdc {{extra 0.0}} {
  set ::clock_tree_built 1
  source $::env(PART_SDC)
  set_propagated_clock [all_clocks]
  set memory_clock_pins [get_pins -of_objects [get_cells -hierarchical * -filter "is_memory == 1"] -filter "is_clock == 1"]
  if {$extra > 0} {
    set_input_delay {*}$outside -min -$extra [all_inputs -no_clocks]
    set_clock_uncertainty -hold [expr {8.0 + $extra}] $memory_clock_pins
  } else {
    unset_clock_uncertainty -hold $memory_clock_pins
  }
}
