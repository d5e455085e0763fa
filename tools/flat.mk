# FLAT TIMING
# Both levels' final netlists linked as one design, with each partition copy
# annotated from the partition's own extraction. The runs default to the
# sign-off outputs; FLAT_PART_RUN and FLAT_TOP_RUN can name other runs.
FLAT_OUT := build/flat
FLAT_PART_RUN ?= build/signoff/prach_part
FLAT_TOP_RUN ?= build/signoff/prach_top
FLAT_THREADS ?= 2
FLAT_MODES ?= func shift
FLAT_COPIES := $(foreach n,0 1 2 3 4 5 6 7,u_part$(n))
FLAT_TIMER = $(PNR) -exit -no_init -threads $(FLAT_THREADS)

# The clock gate's arcs carry a condition on ENA and SE under which OpenSTA
# lets no edge through once test_mode holds SE high, which leaves the gated
# registers untimed in shift mode. Sign-off times them, so the run-time
# copies of the register libraries drop that condition.
FLAT_LIB_DIR := $(FLAT_OUT)/liberty
flat_libs = $(foreach lib,$(1),$(if $(findstring _SEQ_,$(lib)),$(FLAT_LIB_DIR)/$(notdir $(lib)),$(lib)))
FLAT_LIBS_SS := $(call flat_libs,$(SS_LIBS)) $(PART_MACRO_LIBS) $(TOP_MACRO_LIBS)
FLAT_LIBS_FF := $(call flat_libs,$(FF_LIBS)) $(PART_MACRO_LIBS) $(TOP_MACRO_LIBS)
FLAT_LIB_COPIES := $(filter $(FLAT_LIB_DIR)/%,$(FLAT_LIBS_SS) $(FLAT_LIBS_FF))

$(FLAT_LIB_DIR)/%.lib: $(ASAP7_LIB)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@

# DEVELOPMENT ESTIMATE
# FLAT_ESTIMATE_TOP=1 times the placed top before it is routed: its netlist is
# written from the placed DEF and its nets are estimated from the placement.
# The partitions keep their extracted parasitics. A sign-off run must leave
# it unset.
FLAT_ESTIMATE_TOP ?=
FLAT_TOP_DEF_PLACED := build/top/3_place.def
FLAT_ESTIMATE := $(FLAT_OUT)/estimate
FLAT_LEFS := $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
  $(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/fakeram7_2048x39.lef $(PART_VIEWS)/prach_part.lef

$(FLAT_ESTIMATE)/prach_top.v $(FLAT_ESTIMATE)/parasitics/SS.spef &: $(FLAT_TOP_DEF_PLACED) scripts/flat_timing.tcl
	mkdir -p $(FLAT_ESTIMATE)
	FLAT_STAGE=estimate FLAT_OUT=$(FLAT_ESTIMATE) FLAT_TOP=prach_top FLAT_PART=prach_part FLAT_COPIES="$(FLAT_COPIES)" \
	FLAT_DEF=$< FLAT_LEFS="$(FLAT_LEFS)" FLAT_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
	FLAT_LIBS="$(SS_LIBS) $(TOP_MACRO_LIBS) $(PART_VIEWS)/prach_part_slow.lib" \
	$(FLAT_TIMER) scripts/flat_timing.tcl > $(FLAT_ESTIMATE)/estimate.log 2>&1 || (tail -20 $(FLAT_ESTIMATE)/estimate.log; exit 1)

ifeq ($(FLAT_ESTIMATE_TOP),1)
FLAT_TOP_NETLIST := $(FLAT_ESTIMATE)/prach_top.v
FLAT_TOP_PARASITICS := $(FLAT_ESTIMATE)/parasitics
FLAT_TOP_DEF := $(FLAT_TOP_DEF_PLACED)
FLAT_TOP_INPUTS := $(FLAT_ESTIMATE)/prach_top.v
else
FLAT_TOP_NETLIST := $(FLAT_TOP_RUN)/layout/final.v
FLAT_TOP_PARASITICS := $(FLAT_TOP_RUN)/parasitics
FLAT_TOP_DEF := $(FLAT_TOP_RUN)/layout/final.def
FLAT_TOP_INPUTS :=
endif

# FLAT RUN
# One session for each mode and corner, then the summary table. The target
# fails on negative slack, a missing input, a net without parasitics or a
# constraint that matches nothing.
FLAT_RUN_ENV = FLAT_OUT=$(FLAT_OUT)/run FLAT_TOP=prach_top FLAT_PART=prach_part FLAT_COPIES="$(FLAT_COPIES)" \
  FLAT_MODES="$(FLAT_MODES)" FLAT_SDC=constraints/prach_top.sdc FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
  FLAT_PART_NETLIST=$(FLAT_PART_RUN)/layout/final.v FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) \
  FLAT_PART_PARASITICS=$(FLAT_PART_RUN)/parasitics FLAT_DEF=$(FLAT_TOP_DEF) FLAT_ESTIMATED=$(if $(filter 1,$(FLAT_ESTIMATE_TOP)),1,0) \
  FLAT_LIBS_SS="$(FLAT_LIBS_SS)" FLAT_LIBS_FF="$(FLAT_LIBS_FF)" FLAT_THREADS=$(FLAT_THREADS)

.PHONY: flat-timing flat-selftest
flat-timing: $(FLAT_LIB_COPIES) $(FLAT_TOP_INPUTS)
	$(FLAT_RUN_ENV) $(FLAT_TIMER) scripts/flat_timing.tcl

# SELF-TEST
# A small design of two partition copies, once with good inputs and then with
# each kind of bad input, which must fail.
flat-selftest: $(FLAT_LIB_COPIES)
	FLAT_RUN="$(FLAT_TIMER) scripts/flat_timing.tcl" FLAT_OUT=$(FLAT_OUT)/selftest \
	FLAT_LIBS_SS="$(FLAT_LIBS_SS)" FLAT_LIBS_FF="$(FLAT_LIBS_FF)" bash tests/flat/run.sh
