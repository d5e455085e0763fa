include = ["signoff/prach_top.limits.toml", "signoff/prach_top.bumps.toml"]
design = "designs/prach_top.json"

# The routed partition's views; the early check runs on the placed ones
# (-D views=views_placed).
[vars]
views = "views"

[files]
synth = "build/top/synth/prach_top.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/prach_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/prach_top.sdc"]

# POWER
# As at the partition, the workload run stops after twelve blocks a
# partition, nine symbols of back-to-back short preambles.
[power]
workload = "test=workload,case=change,ahb_resets=12 +blocks=12"

# MACROS
# The partition is timed by its views, one Liberty file a corner.
[[macro]]
name = "prach_part"
gds = "build/part/6_final.gds"
lef = "build/part/$views/prach_part.lef"
lib = { slow = "build/part/$views/prach_part_slow.lib", typical = "build/part/$views/prach_part_typical.lib", fast = "build/part/$views/prach_part_fast.lib" }

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0, "prach_part/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, through the partitions' chains, whose inputs the RTL ties low"
