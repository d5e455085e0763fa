include = "signoff/prach_part.limits.toml"
design = "designs/prach_part.json"

[files]
synth = "build/part/synth/prach_part.v"
def = "build/part/3_place.def"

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

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement"
