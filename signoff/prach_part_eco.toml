include = ["signoff/prach_part.limits.toml", "build/eco/frozen_except.toml"]
design = "build/eco/prach_part.json"

# The partition with the scaler rounding half to even (make eco-src
# eco-layout), an ECO on the frozen routed partition. The design file points
# at the patched copy of the sources, and its bench at the model's cases for
# the change.
patience = 3

[files]
synth = "build/eco/synth/prach_part.v"
def = "build/eco/6_final.def"
gds = "build/eco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_part.sdc"]

# FROZEN
# The ECO keeps the frozen partition's outline, pins, clock tree and every
# placed cell. build/eco/frozen_except.toml, written by the layout stages,
# lists the new registers on the lane's clock, the swept gates of the
# replaced cones and any cell that the repair resized and moved.
[frozen]
start = "build/part/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]

# GOALS
# The bench's workload scales about 7.85 million values; a run that checks
# fewer blocks does not count.
[[goal]]
figure = "bench_scaler_mean_error_lsb"
min = -0.00390625
max = 0.00390625

[[goal]]
figure = "bench_scaler_values"
min = 7000000

# The cones of the 64 lane outputs are rebuilt whole: the select, about two
# cells a bit, the increment, about two a bit, and the reset gate, one a bit
# (320). Each of the four round decisions takes about 25 cells for its
# nested dropped-bit ORs and select (100), plus the four round registers.
# Buffering of the select and the repair's buffers get the rest.
[[goal]]
figure = "cells_added"
max = 600

# PORT BUDGETS
# As the frozen partition's: 300 ps of the 904.2 ps cycle inside.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.6042]
output_ns = [0.0, 0.6042]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10

# MACROS
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# POWER
[power]
workload = "test=workload,case=change,ahb_resets=12,cases=cases +blocks=12"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# UNREAD PORT BITS
[[allow]]
what = "unread_input"
names = ["bc_cmd[3]", "bc_cmd[4]"]
reason = "reserved argument bits of the broadcast command; no opcode defines them (doc/interface.rst, Broadcast)"

[[allow]]
what = "unread_input"
names = ["bc_word0[38]", "bc_word1[38]"]
reason = "spare bit of the 39-bit table word; entries are 19-bit I and Q in bits 37 to 0"

[[allow]]
what = "unread_input"
names = ["cfg_data[24]", "cfg_data[25]", "cfg_data[26]", "cfg_data[27]", "cfg_data[28]", "cfg_data[29]", "cfg_data[30]", "cfg_data[31]"]
reason = "the configuration registers are at most 24 bits wide; bits 31 to 24 of the write data are unused"
