export DESIGN_NAME     = prach_top
export DESIGN_NICKNAME = prach_top
export PLATFORM        = asap7

export TOP_FLOW_DIR   := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT   ?= $(abspath $(TOP_FLOW_DIR)/../..)

# PARTITION VIEWS
export PART_DIR       ?= $(PROJECT_ROOT)/build/part/views
export PART_LEF       ?= $(PART_DIR)/prach_part.lef
export PART_LIB_SLOW  ?= $(PART_DIR)/prach_part_slow.lib
export PART_LIB_FAST  ?= $(PART_DIR)/prach_part_fast.lib
export PART_GDS       ?= $(PROJECT_ROOT)/build/part/6_final.gds

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/top/synth/prach_top.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/prach_top.sdc
export TOP_SDC             := $(SDC_FILE)

# LIBRARIES
export ASAP7_USE_VT    = LVT SLVT
export CORNER          = WC
export CORNERS         = slow fast
TABLE_LIB              = $(PLATFORM_DIR)/lib/NLDM/fakeram7_2048x39.lib
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_2048x39.lef $(PART_LEF)
export ADDITIONAL_LIBS = $(TABLE_LIB) $(PART_LIB_SLOW)
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(TABLE_LIB) $(PART_LIB_SLOW)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(TABLE_LIB) $(PART_LIB_FAST)

# FLOORPLAN
# Die and core follow from the partition outline, so the floorplan script
# sets DIE_AREA and CORE_AREA from the partition's LEF.
export PRE_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/die.tcl
export SPINE_WIDTH         = 40.0
export PAIR_CHANNEL        = 10.0
export CORE_MARGIN         = 5.0
export TABLE_GAP           = 1.0
export TABLE_CLEARANCE     = 2.0
export POST_FLOORPLAN_TCL  = $(TOP_FLOW_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/regions.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export IO_CONSTRAINTS      = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H         = M4
export IO_PLACER_V         = M5

# POWER GRID
export PDN_TCL             = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(TOP_FLOW_DIR)/pdn_done.tcl
export BUMP_PITCH          = 40.0
export BUMP_PAD            = 16.0

# PLACEMENT
export PLACE_DENSITY       = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN   = 1
export SKIP_REPORT_METRICS = 1
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/scan_stitch.tcl

# SCAN
# Sixteen chains at the top. Each partition brings eight chains of its own,
# which the top's clk chains pass through.
export SCAN_CHAINS         = 16
export PART_SCAN_LENGTH    = 986

# CLOCK TREE
# Timing is repaired in the hook, after the SDC is read again with the tree
# built. SDC_FILE is no longer set there, so the path goes as TOP_SDC.
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS            = -sink_clustering_enable -repair_clock_nets -max_skew 30
export PRE_CTS_TCL         = $(TOP_FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL        = $(TOP_FLOW_DIR)/cts_done.tcl
# Hold is repaired to 10 ps at the tree and to 5 ps at global route, whose
# estimate came within 4 ps of sign-off on every path near that margin.
export HOLD_SLACK_MARGIN   = 10
# Hold repair at global route lengthens some paths again: with no setup
# margin at the tree, a result input missed setup by 5 ps at sign-off.
export SETUP_SLACK_MARGIN  = 20

# ROUTING
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/global_route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/global_route_done.tcl
# The repair at global route runs in the hook, after the SDC is read again.
export SKIP_INCREMENTAL_REPAIR = 1

# FINISH
# The partition's GDS is merged in. The memories' cells stay empty.
export ADDITIONAL_GDS      = $(PART_GDS)
export GDS_ALLOW_EMPTY     = fake.*
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/final_layers.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_report.tcl
