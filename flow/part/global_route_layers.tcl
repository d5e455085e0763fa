# M6 CAPACITY
# The top's tracks on M6 are already taken out by obstructions, so the
# platform's 25% reserve on top of them counts the same loss twice. M6 keeps
# a reserve of 10%.
set_global_routing_layer_adjustment M6 0.10

# HOLD MARGINS
# The repair after global routing keeps the ports and memories their extra
# hold margin, as the tree step's did. The SDC is read without it once the
# repair is done.
source $::env(PART_FLOW)/hold_margins.tcl
estimate_parasitics -placement
read_part_sdc $::env(PORT_HOLD_MARGIN)
