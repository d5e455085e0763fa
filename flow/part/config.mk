export DESIGN_NAME = prach_part
export DESIGN_NICKNAME = prach_part
export PLATFORM = asap7

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
export PART_FLOW = $(PROJECT_ROOT)/flow/part

# SYNTHESIS
export SYNTH_NETLIST_FILES ?= $(PROJECT_ROOT)/build/part/synth/prach_part.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/prach_part.sdc
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT

# MACROS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# FLOORPLAN
# The outline is 5:3 with the long side on the spine. Cells, taps and macros
# fill 52% of the core.
export DIE_AREA = 0 0 146.556 244.35
export CORE_AREA = 1.08 1.08 145.476 243.27
export FOOTPRINT_TCL = $(PART_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(PART_FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PART_FLOW)/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export PDN_TCL = $(PART_FLOW)/pdn.tcl
export POST_PDN_TCL = $(PART_FLOW)/pdn_done.tcl

# PLACEMENT
export PLACE_DENSITY = 0.62
export PRE_GLOBAL_PLACE_TCL = $(PART_FLOW)/lane_strip.tcl
export POST_GLOBAL_PLACE_TCL = $(PART_FLOW)/global_place_done.tcl
export SCAN_CHAINS = 8

# CLOCK TREE
# Timing is repaired in the hook, after the SDC is read again with the tree
# built. SDC_FILE is no longer set there, so the path goes under its own name.
export PART_SDC = $(PROJECT_ROOT)/constraints/prach_part.sdc
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -max_skew 30
export PRE_CTS_TCL = $(PART_FLOW)/cts_prepare.tcl
export POST_CTS_TCL = $(PART_FLOW)/cts_done.tcl
# Hold between registers is repaired to 10 ps, 3 ps more than the most that
# such a path near the margin lost from the flow's estimate to sign-off.
# Ports and memory pins get 10 ps more (hold_margins.tcl).
export HOLD_SLACK_MARGIN = 10
export PORT_HOLD_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# ROUTING
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(PART_FLOW)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(PART_FLOW)/global_route_done.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
