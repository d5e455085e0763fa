# TOOLS
SYNTH := gatesyn
PNR := /usr/local/bin/laypnr
EQUIV := eqcheck
THREADS ?= 8

# LIBRARIES
ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT SLVT,\
  $(ASAP7_LIB)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(ASAP7_LIB)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(ASAP7_LIB)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
PART_MACRO_LIBS := $(ASAP7_LIB)/fakeram_256x128.lib $(ASAP7_LIB)/fakeregfile_128x64.lib
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))
TOP_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_2048x39.lib
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PART_RTL ?= $(call design_files,designs/prach_part.json)
TOP_RTL ?= $(call design_files,designs/prach_top.json)

# SYNTHESIS
# The top is synthesized with the partition as a black box. PART_RTL and
# TOP_RTL can name a copy of the sources elsewhere.
build/part/synth/prach_part.v: $(PART_RTL) constraints/prach_part.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=prach_part SYNTH_FILES="$(PART_RTL)" SYNTH_SDC=constraints/prach_part.sdc \
	SYNTH_LIBS="$(SS_LIBS) $(PART_MACRO_LIBS)" SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log

build/top/synth/prach_top.v: $(TOP_RTL) constraints/prach_top.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=prach_top SYNTH_FILES="$(filter-out %rtl/part/%,$(TOP_RTL)) $(filter %rtl/part/prach_part.sv,$(TOP_RTL))" SYNTH_BLACKBOXES=prach_part \
	SYNTH_SDC=constraints/prach_top.sdc SYNTH_LIBS="$(SS_LIBS) $(TOP_MACRO_LIBS)" SYNTH_OUT=$(@D) \
	SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log

# CELLS BY UNIT
# The same synthesis with every module kept, for the count by unit in the
# specification. The flat netlists above are the ones laid out.
.PHONY: cell-counts
cell-counts: build/units/prach_part/units.rpt build/units/prach_top/units.rpt

build/units/prach_part/units.rpt: $(PART_RTL) constraints/prach_part.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_BY_UNIT=1 SYNTH_TOP=prach_part SYNTH_FILES="$(PART_RTL)" SYNTH_SDC=constraints/prach_part.sdc \
	SYNTH_LIBS="$(SS_LIBS) $(PART_MACRO_LIBS)" SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

build/units/prach_top/units.rpt: $(TOP_RTL) constraints/prach_top.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_BY_UNIT=1 SYNTH_TOP=prach_top SYNTH_FILES="$(filter-out %rtl/part/%,$(TOP_RTL)) $(filter %rtl/part/prach_part.sv,$(TOP_RTL))" SYNTH_BLACKBOXES=prach_part \
	SYNTH_SDC=constraints/prach_top.sdc SYNTH_LIBS="$(SS_LIBS) $(TOP_MACRO_LIBS)" SYNTH_OUT=$(@D) \
	SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)

# PARTITION FLOW
# The flow copies the netlist in place of its own synthesis. Naming its
# netlist and SDC as old keeps make from redoing the earlier stages.
PART_WORK := $(CURDIR)/build/part
PART_RESULTS := $(PART_WORK)/results/asap7/prach_part/base
PART_FLOW_MAKE = $(MAKE) -C $(PART_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk WORK_HOME=$(PART_WORK) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1 'DONT_USE_CELLS=$(DONT_USE)'
PART_STAGES := 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_place
PART_LOGS := $(PART_WORK)/logs/asap7/prach_part/base
PART_CTS_HOOKS := flow/part/cts_prepare.tcl flow/part/cts_done.tcl
PART_GRT_HOOKS := flow/part/global_route_layers.tcl flow/part/global_route_done.tcl

$(PART_RESULTS)/3_place.odb: build/part/synth/prach_part.v $(filter-out $(PART_CTS_HOOKS) $(PART_GRT_HOOKS),$(wildcard flow/part/*)) flow/common/scan.tcl constraints/prach_part.sdc
	mkdir -p $(PART_WORK)
	$(PART_FLOW_MAKE) clean_floorplan clean_place > /dev/null
	$(PART_FLOW_MAKE) synth
	$(PART_FLOW_MAKE) -o $(PART_RESULTS)/1_2_yosys.v -o $(PART_RESULTS)/1_2_yosys.sdc place
	for stage in $(PART_STAGES); do \
	  ODB_FILE=$(PART_RESULTS)/$$stage.odb DEF_FILE=build/part/$$stage.def \
	  $(PNR) -exit -no_init tools/write_def.tcl > /dev/null || exit 1; \
	done

# PLACED REPORTS
build/part/place_timing.rpt: $(PART_RESULTS)/3_place.odb flow/part/report_place.tcl
	ODB_FILE=$< SDC_FILE=constraints/prach_part.sdc SLOW_LIBS="$(SS_LIBS) $(PART_MACRO_LIBS)" \
	$(PNR) -exit -no_init -threads $(THREADS) flow/part/report_place.tcl > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -A1 -h "^worst slack\|^tns\|scaler_write" $@ | head -20

# PARTITION VIEWS
# The abstract and one timing view a corner, each corner in a session of its
# own, from the constraints without their port drivers. The views of the
# routed partition, with extracted parasitics, are the ones that the top is
# built and signed off with. Views of the placed partition let the top's
# early sign-off run before the partition is routed.
PART_VIEWS := build/part/views
PART_PLACED_VIEWS := build/part/views_placed
PART_VIEW_FILES := $(addprefix $(PART_VIEWS)/,prach_part.lef prach_part_slow.lib prach_part_typical.lib prach_part_fast.lib)
PART_PLACED_VIEW_FILES := $(subst $(PART_VIEWS),$(PART_PLACED_VIEWS),$(PART_VIEW_FILES))

define part_views
	mkdir -p $(2)
	grep -v set_driving_cell constraints/prach_part.sdc > $(2)/prach_part.sdc
	for corner in slow typical fast; do \
	  case $$corner in slow) libs="$(SS_LIBS)";; typical) libs="$(TT_LIBS)";; fast) libs="$(FF_LIBS)";; esac; \
	  abstract=0; [ $$corner = slow ] && abstract=1; \
	  LIBS="$$libs $(PART_MACRO_LIBS)" CORNER_NAME=$$corner ABSTRACT_LEF=$$abstract ODB_FILE=$(1) OUT_DIR=$(2) \
	  SDC_FILE=$(2)/prach_part.sdc RCX_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  $(PNR) -exit -no_init -threads $(THREADS) scripts/make_part_abstract.tcl > $(2)/$$corner.log 2>&1 \
	  || { tail -20 $(2)/$$corner.log; exit 1; }; \
	done
	grep -h "Freed" $(2)/slow.log
endef

$(PART_PLACED_VIEW_FILES) &: $(PART_RESULTS)/3_place.odb constraints/prach_part.sdc scripts/make_part_abstract.tcl
	$(call part_views,$(PART_RESULTS)/3_place.odb,$(PART_PLACED_VIEWS))

$(PART_VIEW_FILES) &: $(PART_RESULTS)/6_final.odb constraints/prach_part.sdc scripts/make_part_abstract.tcl
	$(call part_views,$(PART_RESULTS)/6_final.odb,$(PART_VIEWS))

# PARTITION CLOCK TREE, ROUTING AND GDS
# Each stage starts from the database that the one before saved, so that an
# edit of a later hook redoes only its own stage and those after it. The
# hooks of these stages are left out of the placement's prerequisites for the
# same reason. The stage logs stay in $(PART_LOGS), and a few lines of each
# are printed.
$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(PART_CTS_HOOKS) constraints/prach_part.sdc
	$(PART_FLOW_MAKE) clean_cts clean_route clean_finish > /dev/null
	$(PART_FLOW_MAKE) do-cts > $(PART_WORK)/cts.out 2>&1 || (tail -20 $(PART_WORK)/cts.out; exit 1)
	grep -h "CTS-0901\|hold buffers\|^worst slack\|^tns" $(PART_LOGS)/4_1_cts.log

$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb $(PART_GRT_HOOKS)
	$(PART_FLOW_MAKE) clean_route clean_finish > /dev/null
	$(PART_FLOW_MAKE) do-5_1_grt > $(PART_WORK)/grt.out 2>&1 || (tail -20 $(PART_WORK)/grt.out; exit 1)
	grep -h "GRT-9010\|GRT-9011\|hold buffers\|^worst slack\|^tns" $(PART_LOGS)/5_1_grt.log

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/5_1_grt.odb
	$(PART_FLOW_MAKE) clean_finish > /dev/null
	$(PART_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(PART_WORK)/route.out 2>&1 || (tail -20 $(PART_WORK)/route.out; exit 1)
	grep -h "DRT-9910\|violations = \|ANT-0002" $(PART_LOGS)/5_2_route.log | tail -3

# The flow's DEF is the one that the GDS is streamed from, without the
# routing obstructions.
$(PART_RESULTS)/6_final.gds $(PART_RESULTS)/6_final.odb &: $(PART_RESULTS)/5_route.odb
	$(PART_FLOW_MAKE) do-finish do-gds > $(PART_WORK)/finish.out 2>&1 || (tail -20 $(PART_WORK)/finish.out; exit 1)
	cp $(PART_RESULTS)/6_final.def $(PART_RESULTS)/6_final.gds build/part/

build/part/6_final.def build/part/6_final.gds: $(PART_RESULTS)/6_final.gds

# TOP FLOW
# As the partition's, with the partition's views as a macro. The grid step
# writes the bump feed points that sign-off reads, and they are kept with the
# sign-off configuration. The partition is never rebuilt from here unless
# TOP_PART_DEPS names its files: set it empty to run the top on the views and
# GDS that stand.
TOP_WORK := $(CURDIR)/build/top/pnr
TOP_RESULTS := $(TOP_WORK)/results/asap7/prach_top/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/prach_top/base
TOP_THREADS ?= 4
TOP_FLOW_MAKE = $(MAKE) -C $(TOP_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(TOP_WORK) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(TOP_THREADS) SKIP_REPORT_METRICS=1 'DONT_USE_CELLS=$(DONT_USE)'
TOP_STAGES := 2_floorplan 3_place
TOP_PART_LIB_SLOW := $(PART_VIEWS)/prach_part_slow.lib
TOP_PART_DEPS ?= $(PART_VIEW_FILES) $(PART_RESULTS)/6_final.gds
TOP_CTS_HOOKS := flow/top/cts_prepare.tcl flow/top/cts_done.tcl flow/top/clock_report.tcl
TOP_GRT_HOOKS := flow/top/global_route_prepare.tcl flow/top/global_route_done.tcl
TOP_FINAL_HOOKS := flow/top/final_layers.tcl flow/top/final_report.tcl
TOP_LATE_FILES := $(TOP_CTS_HOOKS) $(TOP_GRT_HOOKS) $(TOP_FINAL_HOOKS) flow/top/image.tcl flow/top/report_place.tcl

$(TOP_RESULTS)/3_place.odb: build/top/synth/prach_top.v $(TOP_PART_DEPS) \
  $(filter-out $(TOP_LATE_FILES),$(wildcard flow/top/*)) flow/common/scan.tcl constraints/prach_top.sdc
	mkdir -p $(TOP_WORK)
	$(TOP_FLOW_MAKE) clean_floorplan clean_place > /dev/null
	$(TOP_FLOW_MAKE) synth
	$(TOP_FLOW_MAKE) -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc place > $(TOP_WORK)/place.out 2>&1 \
	  || (tail -20 $(TOP_WORK)/place.out; exit 1)
	grep -h "Swapped\|Scan chain" $(TOP_LOGS)/2_1_floorplan.log $(TOP_LOGS)/3_3_place_gp.log
	cp $(TOP_RESULTS)/prach_top_bumps.toml signoff/prach_top.bumps.toml
	for stage in $(TOP_STAGES); do \
	  ODB_FILE=$(TOP_RESULTS)/$$stage.odb DEF_FILE=build/top/$$stage.def \
	  $(PNR) -exit -no_init tools/write_def.tcl > /dev/null || exit 1; \
	done

build/top/place_timing.rpt: $(TOP_RESULTS)/3_place.odb flow/top/report_place.tcl
	ODB_FILE=$< SDC_FILE=constraints/prach_top.sdc SLOW_LIBS="$(SS_LIBS) $(TOP_MACRO_LIBS) $(TOP_PART_LIB_SLOW)" \
	$(PNR) -exit -no_init -threads $(TOP_THREADS) flow/top/report_place.tcl > $@ 2>&1 || (tail -20 $@; exit 1)
	grep -h "^worst slack\|^tns\|^die\|^channel\|^spine" $@

# TOP CLOCK TREE, ROUTING AND GDS
# Each stage starts from the database of the one before, as the partition's
# do, and a few lines of its log are printed.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_CTS_HOOKS) constraints/prach_top.sdc
	$(TOP_FLOW_MAKE) clean_cts clean_route clean_finish > /dev/null
	$(TOP_FLOW_MAKE) do-cts > $(TOP_WORK)/cts.out 2>&1 || (tail -20 $(TOP_WORK)/cts.out; exit 1)
	grep -h "CTS-0901\|hold buffers\|^worst slack\|^tns" $(TOP_LOGS)/4_1_cts.log

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_GRT_HOOKS)
	$(TOP_FLOW_MAKE) clean_route clean_finish > /dev/null
	$(TOP_FLOW_MAKE) do-5_1_grt > $(TOP_WORK)/grt.out 2>&1 || (tail -20 $(TOP_WORK)/grt.out; exit 1)
	grep -h "GRT-9010\|GRT-9011\|hold buffers\|^worst slack\|^tns" $(TOP_LOGS)/5_1_grt.log

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_FLOW_MAKE) clean_finish > /dev/null
	$(TOP_FLOW_MAKE) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc > $(TOP_WORK)/route.out 2>&1 \
	  || (tail -20 $(TOP_WORK)/route.out; exit 1)
	grep -h "DRT-9910\|violations = " $(TOP_LOGS)/5_2_route.log | tail -2

# The flow's DEF is the one that the GDS is streamed from, without the
# routing obstructions.
$(TOP_RESULTS)/6_final.gds $(TOP_RESULTS)/6_final.odb &: $(TOP_RESULTS)/5_route.odb $(TOP_FINAL_HOOKS)
	$(TOP_FLOW_MAKE) do-finish do-gds > $(TOP_WORK)/finish.out 2>&1 || (tail -20 $(TOP_WORK)/finish.out; exit 1)
	grep -h "^worst slack\|^tns" $(TOP_LOGS)/6_report.log
	cp $(TOP_RESULTS)/6_final.def $(TOP_RESULTS)/6_final.gds build/top/

build/top/6_final.def build/top/6_final.gds: $(TOP_RESULTS)/6_final.gds

# The routed top's picture, drawn as the placed ones are below. It names the
# flow's GDS too: the copies above have no recipe of their own, so make does
# not see them change within the run that makes them.
build/top/prach_top_routed.png: $(TOP_RESULTS)/6_final.gds build/top/6_final.def flow/top/image.tcl
	IMAGE_LEFS="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_2048x39.lef $(PART_VIEWS)/prach_part.lef" \
	IMAGE_DEF=build/top/6_final.def IMAGE_PNG=$(CURDIR)/$@ $(DRAW_LAYOUT) > build/top/image.log 2>&1 || (tail -20 build/top/image.log; exit 1)

# LAYOUT PICTURES
# The router draws no picture, so OpenROAD's viewer writes them from the DEF.
PLATFORM_LEF := $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef
IMAGE_WIDTH ?= 300
DRAW_LAYOUT = QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=$(IMAGE_WIDTH) openroad -gui -no_init flow/top/image.tcl

build/top/prach_top_placed.png: $(TOP_RESULTS)/3_place.odb flow/top/image.tcl
	IMAGE_LEFS="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram7_2048x39.lef $(PART_VIEWS)/prach_part.lef" \
	IMAGE_DEF=build/top/3_place.def IMAGE_PNG=$(CURDIR)/$@ $(DRAW_LAYOUT) > build/top/image.log 2>&1 || (tail -20 build/top/image.log; exit 1)

build/part/prach_part_routed.png: $(PART_RESULTS)/6_final.gds build/part/6_final.def flow/top/image.tcl
	IMAGE_LEFS="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef" \
	IMAGE_DEF=build/part/6_final.def IMAGE_PNG=$(CURDIR)/$@ $(DRAW_LAYOUT) > build/part/image.log 2>&1 || (tail -20 build/part/image.log; exit 1)

build/part/prach_part_placed.png: $(PART_RESULTS)/3_place.odb flow/top/image.tcl
	IMAGE_LEFS="$(CELL_LEFS) $(PLATFORM_LEF)/fakeram_256x128.lef $(PLATFORM_LEF)/fakeregfile_128x64.lef" \
	IMAGE_DEF=build/part/3_place.def IMAGE_PNG=$(CURDIR)/$@ $(DRAW_LAYOUT) > build/part/image.log 2>&1 || (tail -20 build/part/image.log; exit 1)

# EQUIVALENCE
# The placed netlist against the RTL in functional mode. The scan outputs are
# taken off both sides, and the checker wants its inputs one folder below its
# real working folder. The reference is read from the RTL as it is now, so an
# edit made while the netlist was built stops the run before the check, which
# would otherwise compare two versions of the design and give no answer.
EQUIV_THREADS ?= $(THREADS)
EQUIV_BUDGET ?= 300
EQUIV_LIBS = $(SS_LIBS) $(PART_MACRO_LIBS)
PART_EQUIV := build/part/equiv

build/part/equiv/pass: $(PART_RESULTS)/3_place.odb build/part/synth/prach_part.v $(PART_RTL) \
  tools/equiv_job.py tools/equiv_summary.py tools/drop_port.py
	rm -rf $(PART_EQUIV) && mkdir -p $(PART_EQUIV)/in
	@stale="$$(find $(PART_RTL) -newer build/part/synth/prach_part.v)"; \
	if [ -n "$$stale" ]; then echo "changed after synthesis, run again:" $$stale; exit 1; fi
	ODB_FILE=$< VERILOG_FILE=$(PART_EQUIV)/in/placed.v $(PNR) -exit -no_init tools/write_netlist.tcl > $(PART_EQUIV)/write.log 2>&1
	python3 tools/drop_port.py scan_out $(PART_EQUIV)/in/placed.v $(PART_EQUIV)/in/net.v
	$(SYNTH) ref --top prach_part $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  --findings $(PART_EQUIV)/in/findings.txt -o $(PART_EQUIV)/in/ref.v $(PART_RTL) > $(PART_EQUIV)/ref.log 2>&1
	cp -r build/part/synth/stages $(PART_EQUIV)/in/st
	python3 tools/equiv_job.py $(PART_EQUIV)/job.yaml --top prach_part --clocks clk --libs "$(EQUIV_LIBS)" \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)
	cd -P $(PART_EQUIV) && { $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; \
	  python3 $(CURDIR)/tools/equiv_summary.py report.json; exit $$status; }
	touch $@

# TOOL KEY
# Checksums of the installed tools and the sign-off version, which the
# release run's stage keys take in.
.PHONY: tool-key
tool-key:
	@sha256sum $$(command -v $(SYNTH)) $(PNR) $$(command -v $(EQUIV)) $$(command -v poppy) | cut -d' ' -f1
	@signoff --version
