# ROUNDING ECO: SYNTHESIS
# The patched copy is synthesized as the frozen sources are. Its netlist is
# what the ECO brings into the routed database, and what sign-off compares
# the result with.
ECO_RTL = $(addprefix $(ECO_SRC)/,$(call design_files,designs/prach_part.json))

# The copy is made anew whenever any copied file changes, so the netlist
# follows a digest of the RTL alone, which is rewritten only when it differs.
$(ECO_WORK)/rtl.sha256: $(ECO_SRC)/patched
	sha256sum $(ECO_RTL) > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_WORK)/synth/prach_part.v: $(ECO_WORK)/rtl.sha256 constraints/prach_part.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=prach_part SYNTH_FILES="$(ECO_RTL)" SYNTH_SDC=constraints/prach_part.sdc \
	SYNTH_LIBS="$(SS_LIBS) $(PART_MACRO_LIBS)" SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log

# ROUNDING ECO: LAYOUT
# Each stage is a script of flow/eco, run in the flow's own environment on
# the database of the stage before. The first starts from a copy of the
# frozen routed partition, and the finish and the GDS are the flow's own.
ECO_LAYOUT := $(CURDIR)/$(ECO_WORK)/layout
ECO_RESULTS := $(ECO_LAYOUT)/results/asap7/prach_part/eco
ECO_LOGS := $(ECO_LAYOUT)/logs/asap7/prach_part/eco
ECO_FLOW_MAKE = $(MAKE) -C $(ECO_LAYOUT) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk WORK_HOME=$(ECO_LAYOUT) FLOW_VARIANT=eco \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1 'DONT_USE_CELLS=$(DONT_USE)'
eco_stage = ECO_SCOPE='$(ECO_SCOPE)' $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco/$(1).tcl \
  RUN_LOG_NAME_STEM=$(2) > $(ECO_LAYOUT)/$(2).out 2>&1 || (tail -20 $(ECO_LAYOUT)/$(2).out; exit 1)

# The flow's finish copies its SDC from 5_route.sdc, so the frozen one is
# put there too.
$(ECO_RESULTS)/eco_cones.txt: $(PART_RESULTS)/6_final.odb $(ECO_WORK)/synth/prach_part.v \
  flow/eco/cones.tcl flow/eco/frozen_leaves.tcl flow/eco/patch_cones.tcl
	rm -rf $(ECO_LAYOUT) && mkdir -p $(ECO_RESULTS)
	cp $(PART_RESULTS)/6_final.odb $(ECO_RESULTS)/eco_0_frozen.odb
	cp $(PART_RESULTS)/6_final.sdc $(ECO_RESULTS)/eco_0_frozen.sdc
	cp $(PART_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ECO_WORK)/synth/prach_part.v $(ECO_RESULTS)/eco_synth.v
	$(call eco_stage,frozen_leaves,eco_0_leaves)
	$(call eco_stage,patch_cones,eco_0_cones)
	grep -h "^Change\|^Left" $(ECO_LOGS)/eco_0_cones.log

$(ECO_RESULTS)/eco_1_netlist.odb: $(ECO_RESULTS)/eco_cones.txt flow/eco/netlist.tcl flow/eco/legalize.tcl
	$(call eco_stage,netlist,eco_1_netlist)
	grep -h "^ECO\|GRT-9010\|DPL-9537" $(ECO_LOGS)/eco_1_netlist.log

$(ECO_RESULTS)/eco_2_route.odb: $(ECO_RESULTS)/eco_1_netlist.odb flow/eco/route.tcl
	$(call eco_stage,route,eco_2_route)
	grep -h "Number of violations\|ANT-0002" $(ECO_LOGS)/eco_2_route.log | tail -2

$(ECO_RESULTS)/eco_3_repair.odb: $(ECO_RESULTS)/eco_2_route.odb flow/eco/repair.tcl flow/eco/report.tcl flow/eco/legalize.tcl
	$(call eco_stage,repair,eco_3_repair)
	grep -h "^ECO\|^worst slack\|^tns" $(ECO_LOGS)/eco_3_repair.log

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_3_repair.odb flow/eco/fill.tcl
	$(call eco_stage,fill,eco_4_fill)

$(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.def &: $(ECO_RESULTS)/6_1_fill.odb
	$(ECO_FLOW_MAKE) do-6_final.sdc do-6_report do-gds > $(ECO_LAYOUT)/finish.out 2>&1 || (tail -20 $(ECO_LAYOUT)/finish.out; exit 1)
	cp $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.gds $(ECO_RESULTS)/6_final.v $(ECO_WORK)/

# The frozen database timed as the repair stage times the ECO, for the
# figures before the change.
$(ECO_LAYOUT)/frozen_timing.out: $(ECO_RESULTS)/eco_cones.txt flow/eco/timing.tcl flow/eco/report.tcl
	ECO_TIMING_ODB=eco_0_frozen.odb $(ECO_FLOW_MAKE) run RUN_SCRIPT=$(CURDIR)/flow/eco/timing.tcl \
	  RUN_LOG_NAME_STEM=eco_0_timing > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -h "^worst slack\|^tns" $(ECO_LOGS)/eco_0_timing.log

# ROUNDING ECO: PARTITION VIEWS
# As the frozen partition's, one corner a session, from the ECO database.
ECO_VIEWS := $(ECO_WORK)/views
ECO_VIEW_FILES := $(addprefix $(ECO_VIEWS)/,prach_part.lef prach_part_slow.lib prach_part_typical.lib prach_part_fast.lib)

$(ECO_VIEW_FILES) &: $(ECO_RESULTS)/6_final.gds constraints/prach_part.sdc scripts/make_part_abstract.tcl
	$(call part_views,$(ECO_RESULTS)/6_final.odb,$(ECO_VIEWS))

# ROUNDING ECO: TOP
# The frozen top's routed database with the ECO partition's views. The
# top's repair leaves every partition pin well inside its slew limit, so the
# ECO changes nothing at this level: the finish and the GDS are the flow's
# own, in a flow variant of its own, with the ECO partition's GDS merged in.
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/prach_top/eco
TOP_ECO_LOGS := $(TOP_WORK)/logs/asap7/prach_top/eco
TOP_ECO_FLOW_MAKE = $(TOP_FLOW_MAKE) FLOW_VARIANT=eco PART_DIR=$(CURDIR)/$(ECO_VIEWS) \
  PART_GDS=$(CURDIR)/$(ECO_WORK)/6_final.gds

$(TOP_ECO_RESULTS)/6_1_fill.odb: $(TOP_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.gds $(ECO_VIEW_FILES)
	rm -rf $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS) && mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_LOGS)
	cp $(TOP_RESULTS)/6_1_fill.odb $(TOP_RESULTS)/6_1_fill.sdc $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/

$(TOP_ECO_RESULTS)/6_final.gds: $(TOP_ECO_RESULTS)/6_1_fill.odb
	$(TOP_ECO_FLOW_MAKE) do-6_final.sdc do-6_report do-gds > $(TOP_WORK)/eco_finish.out 2>&1 \
	  || (tail -20 $(TOP_WORK)/eco_finish.out; exit 1)
	grep -h "^worst slack\|^tns" $(TOP_ECO_LOGS)/6_report.log
	mkdir -p build/top_eco
	cp $(TOP_ECO_RESULTS)/6_final.def $(TOP_ECO_RESULTS)/6_final.gds build/top_eco/

# ROUNDING ECO: PICTURE
# The routed ECO partition, drawn as the frozen one is.
build/eco/prach_part_eco_routed.png: $(ECO_RESULTS)/6_final.gds flow/top/image.tcl
	IMAGE_LEFS="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef" \
	IMAGE_DEF=$(ECO_WORK)/6_final.def IMAGE_PNG=$(CURDIR)/$@ $(DRAW_LAYOUT) > $(ECO_WORK)/image.log 2>&1 \
	  || (tail -20 $(ECO_WORK)/image.log; exit 1)
