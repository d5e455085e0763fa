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
TOP_MACRO_LIBS := $(ASAP7_LIB)/fakeram7_2048x39.lib

design_files = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

PART_RTL ?= $(call design_files,designs/prach_part.json)
TOP_RTL ?= $(call design_files,designs/prach_top.json)

# SYNTHESIS
# The top is synthesized with the partition as a black box.
build/part/synth/prach_part.v: $(PART_RTL) constraints/prach_part.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=prach_part SYNTH_FILES="$(PART_RTL)" SYNTH_SDC=constraints/prach_part.sdc \
	SYNTH_LIBS="$(SS_LIBS) $(PART_MACRO_LIBS)" SYNTH_OUT=$(@D) SYNTH_THREADS=$(THREADS) \
	$(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log

build/top/synth/prach_top.v: $(TOP_RTL) constraints/prach_top.sdc tools/synth.tcl
	mkdir -p $(@D)
	SYNTH_TOP=prach_top SYNTH_FILES="$(filter-out rtl/part/%,$(TOP_RTL)) rtl/part/prach_part.sv" SYNTH_BLACKBOXES=prach_part \
	SYNTH_SDC=constraints/prach_top.sdc SYNTH_LIBS="$(SS_LIBS) $(TOP_MACRO_LIBS)" SYNTH_OUT=$(@D) \
	SYNTH_THREADS=$(THREADS) $(SYNTH) tools/synth.tcl > $(@D)/synth.log 2>&1 || (tail -20 $(@D)/synth.log; exit 1)
	grep -h "FLOW-040" $(@D)/synth.log

# PARTITION FLOW
# The flow copies the netlist in place of its own synthesis. Naming its
# netlist and SDC as old keeps make from redoing the earlier stages.
PART_WORK := $(CURDIR)/build/part
PART_RESULTS := $(PART_WORK)/results/asap7/prach_part/base
PART_FLOW_MAKE = $(MAKE) -C $(PART_WORK) -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/part/config.mk WORK_HOME=$(PART_WORK) \
  OPENROAD_EXE=$(PNR) NUM_CORES=$(THREADS) SKIP_REPORT_METRICS=1 \
  'DONT_USE_CELLS=*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*'
PART_STAGES := 2_floorplan 3_1_place_gp_skip_io 3_3_place_gp 3_place

$(PART_RESULTS)/3_place.odb: build/part/synth/prach_part.v $(wildcard flow/part/*) constraints/prach_part.sdc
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

# EQUIVALENCE
# The placed netlist against the RTL in functional mode. The scan outputs are
# taken off both sides, and the checker wants its inputs one folder below its
# real working folder.
PART_EQUIV := $(realpath build)/part/equiv
build/part/equiv/pass: $(PART_RESULTS)/3_place.odb build/part/synth/prach_part.v
	rm -rf $(PART_EQUIV) && mkdir -p $(PART_EQUIV)/in
	ODB_FILE=$< VERILOG_FILE=$(PART_EQUIV)/in/placed.v $(PNR) -exit -no_init tools/write_netlist.tcl > $(PART_EQUIV)/write.log 2>&1
	python3 tools/drop_port.py scan_out $(PART_EQUIV)/in/placed.v $(PART_EQUIV)/in/net.v
	$(SYNTH) ref --top prach_part $(addprefix --lib ,$(SS_LIBS) $(PART_MACRO_LIBS)) --remove-port scan_out \
	  --findings $(PART_EQUIV)/in/findings.txt -o $(PART_EQUIV)/in/ref.v $(PART_RTL) > $(PART_EQUIV)/ref.log 2>&1
	cp -r build/part/synth/stages $(PART_EQUIV)/in/st
	python3 tools/equiv_job.py $(PART_EQUIV)/job.yaml prach_part clk "$(SS_LIBS) $(PART_MACRO_LIBS)"
	cd $(PART_EQUIV) && $(EQUIV) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status
	touch $@
