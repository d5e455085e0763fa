# M6 CAPACITY
# The top's tracks on M6 are already taken out by obstructions, so the
# platform's 25% reserve on top of them counts the same loss twice. M6 keeps
# a reserve of 10%.
set_global_routing_layer_adjustment M6 0.10
