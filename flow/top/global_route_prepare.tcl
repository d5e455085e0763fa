# M6 AND M7 CAPACITY
# Over the partitions, the only free M6 tracks are the reserved ones that the
# abstract leaves open, and the long north-south buses go on M7. Both keep a
# reserve of 10% in place of the platform's 25%, which would count the
# partitions' blocked tracks twice.
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.10

# REPAIR MARGINS
# Global routing prices the clock wires about 100 ps longer than extraction
# does, and with the tree step's hold margin the repair here bought hold
# buffers that the routed layout did not need, on input paths that then
# missed setup. Hold is repaired here with a margin of 5 ps and setup with 20 ps.
set ::env(HOLD_SLACK_MARGIN) 5
set ::env(SETUP_SLACK_MARGIN) 20

# Slew is repaired to 5% under each limit. The partition pins' limits come
# from the views and move by a few tenths of a ps with each build of the
# partition, which the top's layout must absorb without a repair of its own.
set ::env(SLEW_MARGIN) 5
