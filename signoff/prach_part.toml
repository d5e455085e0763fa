include = "signoff/prach_part.limits.toml"
design = "designs/prach_part.json"

# The partition is simulated in the top's bench, with all eight copies at gate
# level, and one workload run there takes over 20 minutes.
patience = 3

[files]
synth = "build/part/synth/prach_part.v"
def = "build/part/6_final.def"
gds = "build/part/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_part.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_part.sdc"]

# PORT BUDGETS
# Both sides of every port are registered: the partition keeps 300 ps of the
# 904.2 ps cycle and the top's wire gets the rest.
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

# The partition is tested where it stands, in the top's testbench.
[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

# POWER
# The workload run stops after twelve blocks a partition (about 336,000
# cycles, nine symbols of back-to-back short preambles), since the whole run
# takes over an hour with eight partitions at gate level.
[power]
workload = "test=workload,case=change,ahb_resets=12 +blocks=12"

# The supplies are fed at the partition's own M6 pins. No power.macro_mw is
# set, because the memories' Liberty already gives more than each memory is
# planned at (3.0 mW a bank, 1.5 mW a history file), and sign-off only adds.
# At 904.2 ps each clock pin takes 2.98 mW and each memory leaks 0.13 mW, so
# a bank counts about 3.1 mW and a history file, with two clock pins, 6.1 mW.

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"

# UNREAD PORT BITS
# The input register takes whole buses; these bits carry nothing that the
# partition uses.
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
