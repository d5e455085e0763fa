include = ["signoff/prach_top.limits.toml", "signoff/prach_top.bumps.toml"]
design = "designs/prach_top.json"

# The router's rule check of one tile of the top took over 30 minutes on a
# loaded machine, the tool's time-out.
patience = 2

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

# Each table macro counts 4.0 mW. Its Liberty gives 1.345 pJ on each clock
# edge and 0.129 mW of leakage, 3.10 mW at 904.2 ps with the clock running
# in every cycle, so sign-off adds the remaining 0.9 mW to each instance.
macro_mw.fakeram7_2048x39 = 0.9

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

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["hrdata[29]", "hrdata[31]"]
reason = "no register reads 1 in bits 31 or 29: the widest setting is 24 bits and the capability register's identifier in bits 31 to 16 is 0x5052"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave treats SEQ and NONSEQ alike, so only HTRANS[1] (a transfer) is decoded"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.core_stage", "u_rst_sync.core_ahb_stage"]
reason = "the core reset pin is synchronized into clk and into hclk, two stages each"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_rst_sync.ahb_stage", "u_rst_sync.ahb_core_stage"]
reason = "the AHB reset pin is synchronized into hclk and into clk, two stages each"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_cdc.cfg_req", "u_cfg_cdc.cfg_ack", "u_cfg_cdc.sts_req", "u_cfg_cdc.sts_ack", "u_cfg_cdc.tbl_req", "u_cfg_cdc.tbl_ack", "u_cfg_spine.any_flag", "u_occ_seq.commit_pending", "u_occ_seq.slip_level"]
reason = "request and acknowledge levels of the three handshakes, the status flag summary for the interrupt, and the commit and slip levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_cdc.held_cfg_addr", "u_cfg_cdc.held_cfg_data", "u_cfg_cdc.held_tbl_sel", "u_cfg_cdc.held_tbl_index", "u_cfg_cdc.held_tbl_i", "u_cfg_cdc.held_tbl_q", "u_cfg_cdc.held_sts_part", "u_cfg_cdc.held_sts_flags"]
reason = "held data of the handshakes, loaded before the request toggles and taken on the other side only after the synchronized request"
