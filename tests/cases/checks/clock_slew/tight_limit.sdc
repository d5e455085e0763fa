source constraints/prach_part.sdc

# CLOCK SLEW
# Tighter than any built tree meets, so that the measurement fails.
set_max_transition 20 -clock_path [get_clocks clk]
