# CLOCK WIRE ESTIMATE
# The trunk and branches are routed on M4 and up, and the long runs go on M5,
# whose resistance is under half of the platform's default clock wire.
set_wire_rc -clock -layer M5
