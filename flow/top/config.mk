export DESIGN_NAME     = prach_top
export DESIGN_NICKNAME = prach_top
export PLATFORM        = asap7

TOP_FLOW_DIR          := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
export PROJECT_ROOT   ?= $(abspath $(TOP_FLOW_DIR)/../..)

# PARTITION VIEWS
export PART_DIR       ?= $(PROJECT_ROOT)/build/part/views
export PART_LEF       ?= $(PART_DIR)/prach_part.lef
export PART_LIB_SLOW  ?= $(PART_DIR)/prach_part_slow.lib
export PART_LIB_FAST  ?= $(PART_DIR)/prach_part_fast.lib

# NETLIST AND CONSTRAINTS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/top/synth/prach_top.v
export SDC_FILE            ?= $(PROJECT_ROOT)/constraints/prach_top.sdc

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
export BUMP_PITCH          = 40.0
export BUMP_PAD            = 16.0

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M7

# PLACEMENT
export PLACE_DENSITY       = 0.45
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN   = 1
export SKIP_REPORT_METRICS = 1
