# HAND-OFF
# Each design's layout, database, netlist, abstract, timing views,
# parasitics, mode constraints and flat timing reports, copied into
# build/handoff/DESIGN/ and listed with their sources and hashes in
# build/handoff/MANIFEST.csv. Nothing is rebuilt from here: a missing input
# stops the target, so run the flow, the views and flat timing first.
HANDOFF := build/handoff
HANDOFF_DESIGNS ?= prach_part prach_part_eco prach_top prach_top_eco
HANDOFF_THREADS ?= 2
HANDOFF_CORNERS := slow typical fast
HANDOFF_MODES := func shift
HANDOFF_TOOL := python3 scripts/handoff_manifest.py --handoff $(HANDOFF)

# The unannotated lists of a passing flat run are empty, and the annotation
# counts stand in each mode's .tsv, so the lists are left out. Flat timing
# reports setup (max) and hold (min) at SS, and hold at FF.
HANDOFF_FLAT := $(foreach mode,$(HANDOFF_MODES),\
  $(mode).SS.max.paths.rpt $(mode).SS.min.paths.rpt $(mode).FF.min.paths.rpt \
  $(foreach corner,SS FF,$(foreach kind,tsv log,$(mode).$(corner).$(kind))))

# Case analysis of each mode, as in the levels' SDC.
HANDOFF_HOLD_func := scan_en=0 test_mode=0
HANDOFF_HOLD_shift := scan_en=1 test_mode=1

HANDOFF_REQUIRED := DESIGN.gds DESIGN.def DESIGN.odb DESIGN.v *.lef \
  $(foreach corner,$(HANDOFF_CORNERS),DESIGN_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),DESIGN.$(mode).sdc) flat/*.paths.rpt

.PHONY: handoff $(addprefix handoff-,prach_part prach_part_eco prach_top prach_top_eco)

handoff: $(addprefix handoff-,$(HANDOFF_DESIGNS))
	$(HANDOFF_TOOL) manifest $(addprefix --require ,$(HANDOFF_REQUIRED)) $(HANDOFF_DESIGNS)

# INPUTS
# For each design: GDS, DEF, database, netlist, sign-off configuration, SDC
# and flat timing run. The ECO top's database is the frozen top's, kept
# with its re-streamed GDS.
HANDOFF_INPUTS_prach_part = build/part/6_final.gds build/part/6_final.def \
  $(PART_RESULTS)/6_final.odb $(PART_RESULTS)/6_final.v signoff/prach_part.toml constraints/prach_part.sdc build/flat/run
HANDOFF_INPUTS_prach_part_eco = build/eco/6_final.gds build/eco/6_final.def \
  $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.v signoff/prach_part_eco.toml constraints/prach_part.sdc build/flat_eco/run
HANDOFF_INPUTS_prach_top = build/top/6_final.gds build/top/6_final.def \
  $(TOP_RESULTS)/6_final.odb $(TOP_RESULTS)/6_final.v signoff/prach_top.toml constraints/prach_top.sdc build/flat/run
HANDOFF_INPUTS_prach_top_eco = build/top_eco/6_final.gds build/top_eco/6_final.def \
  $(TOP_ECO_RESULTS)/6_final.odb $(TOP_ECO_RESULTS)/6_final.v signoff/prach_top_eco.toml constraints/prach_top.sdc build/flat_eco/run
handoff_input = $(word $(2),$(HANDOFF_INPUTS_$(1)))

# LAYOUT
define handoff_common
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/.work/$(1).tsv $(HANDOFF)/MANIFEST.csv
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/.work
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ $(call handoff_input,$(1),1) $(HANDOFF)/$(1)/$(1).gds
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ $(call handoff_input,$(1),2) $(HANDOFF)/$(1)/$(1).def
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ $(call handoff_input,$(1),3) $(HANDOFF)/$(1)/$(1).odb
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ $(call handoff_input,$(1),4) $(HANDOFF)/$(1)/$(1).v
	@$(foreach file,$(HANDOFF_FLAT),$(HANDOFF_TOOL) copy --design $(1) --target $@ \
	  --note "flat timing, $(if $(findstring eco,$(1)),ECO,frozen) run" $(call handoff_input,$(1),7)/$(file) $(HANDOFF)/$(1)/flat/$(file) &&) true
endef

# PARTITION VIEWS
# Arguments: design and views folder. The Liberty keeps one file a corner,
# as the views were written.
define handoff_views
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ --note "abstract of cell prach_part" \
	  $(2)/prach_part.lef $(HANDOFF)/$(1)/$(1).lef
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF_TOOL) copy --design $(1) --target $@ --note "timing model of cell prach_part, $(corner) corner" \
	    $(2)/prach_part_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).lib &&) true
endef

# TOP ABSTRACT
# Arguments: design, the partition's views folder and a note on its abstract.
define handoff_top
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ --note "$(3)" \
	  $(2)/prach_part.lef $(HANDOFF)/$(1)/prach_part.lef
endef

# PARASITICS
# The sign-off run's own extraction of each corner, so that the hand-off
# times as sign-off did. The router's extraction, from which the partition's
# Liberty views were written, reads the partition's setup about 7 ps worse
# and the top's clock arrival up to 28 ps earlier. ASAP7 has one set of
# extraction rules, so the three files come out alike.
HANDOFF_RUN_CORNER_slow := SS
HANDOFF_RUN_CORNER_typical := TT
HANDOFF_RUN_CORNER_fast := FF
define handoff_spef
	@$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_TOOL) copy --design $(1) --target $@ \
	  --note "$(corner) corner, extracted by the sign-off run" \
	  $(HANDOFF_SIGNOFF)/$(1)/parasitics/$(HANDOFF_RUN_CORNER_$(corner)).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) true
endef

# MODE CONSTRAINTS
# Each mode's SDC is read in sta on the handed-off netlist, parasitics and
# Liberty, with the port delays' reference register resolved there, and
# written back with every value literal. The register libraries are the
# run-time copies of flat timing, without the clock gate's condition.
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_STA ?= sta
HANDOFF_SDC_CORNERS := SS:slow TT:typical FF:fast
HANDOFF_KIT_SS := $(call flat_libs,$(SS_LIBS))
HANDOFF_KIT_TT := $(call flat_libs,$(TT_LIBS))
HANDOFF_KIT_FF := $(call flat_libs,$(FF_LIBS))
HANDOFF_KIT_COPIES := $(filter $(FLAT_LIB_DIR)/%,$(HANDOFF_KIT_SS) $(HANDOFF_KIT_TT) $(HANDOFF_KIT_FF))

HANDOFF_LEVEL_prach_part := prach_part
HANDOFF_LEVEL_prach_part_eco := prach_part
HANDOFF_LEVEL_prach_top := prach_top
HANDOFF_LEVEL_prach_top_eco := prach_top
HANDOFF_PARTITION_prach_top := prach_part
HANDOFF_PARTITION_prach_top_eco := prach_part_eco

# Arguments: design and corner name (slow, typical, fast). The top's
# partition is timed by its Liberty from the partition's hand-off.
handoff_macro_libs = $(if $(HANDOFF_PARTITION_$(1)),$(TOP_MACRO_LIBS) \
  $(HANDOFF)/$(HANDOFF_PARTITION_$(1))/$(HANDOFF_PARTITION_$(1))_$(2).lib,$(PART_MACRO_LIBS))
handoff_corner = --corner $(1) $(HANDOFF)/$(3)/$(3)_$(2).spef "$(HANDOFF_KIT_$(1))" "$(call handoff_macro_libs,$(3),$(2))"

define handoff_sdc
	@$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOOL) mode-sdc --design $(1) --target $@ \
	  --config $(call handoff_input,$(1),5) --mode $(mode) --hold "$(HANDOFF_HOLD_$(mode))" \
	  --netlist $(HANDOFF)/$(1)/$(1).v --top $(HANDOFF_LEVEL_$(1)) --sta $(HANDOFF_STA) --threads $(HANDOFF_THREADS) \
	  $(foreach corner,$(HANDOFF_SDC_CORNERS),$(call handoff_corner,$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner))),$(1))) \
	  $(if $(wildcard $(HANDOFF_SIGNOFF)/$(1)/timing),--signoff-run $(HANDOFF_SIGNOFF)/$(1)) \
	  $(call handoff_input,$(1),6) $(HANDOFF)/$(1)/$(1).$(mode).sdc &&) true
endef

handoff-prach_part: $(HANDOFF_KIT_COPIES)
	$(call handoff_common,prach_part)
	$(call handoff_views,prach_part,$(PART_VIEWS))
	$(call handoff_spef,prach_part)
	$(call handoff_sdc,prach_part)

handoff-prach_part_eco: $(HANDOFF_KIT_COPIES)
	$(call handoff_common,prach_part_eco)
	$(call handoff_views,prach_part_eco,$(ECO_VIEWS))
	$(call handoff_spef,prach_part_eco)
	$(call handoff_sdc,prach_part_eco)

# The tops' SDC step reads their partitions' hand-off Liberty.
handoff-prach_top: $(HANDOFF_KIT_COPIES) | handoff-prach_part
	$(call handoff_common,prach_top)
	$(call handoff_top,prach_top,$(PART_VIEWS),abstract of the partition that the top was built with)
	$(call handoff_spef,prach_top)
	$(call handoff_sdc,prach_top)

handoff-prach_top_eco: $(HANDOFF_KIT_COPIES) | handoff-prach_part_eco
	$(call handoff_common,prach_top_eco)
	$(call handoff_top,prach_top_eco,$(ECO_VIEWS),abstract of the ECO partition as the GDS merge and sign-off take it; \
	  the top was routed against the frozen abstract)
	$(call handoff_spef,prach_top_eco)
	$(call handoff_sdc,prach_top_eco)

# Only the mode SDCs and the manifest, on a hand-off already in place.
.PHONY: handoff-sdc $(addprefix handoff-sdc-,prach_part prach_part_eco prach_top prach_top_eco)
handoff-sdc: $(addprefix handoff-sdc-,$(HANDOFF_DESIGNS))
	$(HANDOFF_TOOL) manifest $(addprefix --require ,$(HANDOFF_REQUIRED)) $(HANDOFF_DESIGNS)

$(addprefix handoff-sdc-,prach_part prach_part_eco prach_top prach_top_eco): handoff-sdc-%: $(HANDOFF_KIT_COPIES)
	$(call handoff_sdc,$*)

# PLAIN TIMING OF THE HAND-OFF
# Each design's mode SDCs in sta with only the hand-off's netlist, parasitics
# and Liberty: setup at SS and hold at FF, each within HANDOFF_TOLERANCE ps
# of the sign-off run's figure. Sign-off takes its reference register anew at
# each corner, where the hand-off SDC names one for all three, and at the top
# two registers near the mean differ by about 1 ps in late arrival.
HANDOFF_TOLERANCE ?= 1.5
HANDOFF_STA_OUT := build/handoff-sta
handoff_sta_env = HANDOFF_DIR=$(HANDOFF) HANDOFF_DESIGN=$(1) HANDOFF_TOP=$(HANDOFF_LEVEL_$(1)) \
  HANDOFF_STA_OUT=$(HANDOFF_STA_OUT)/$(1) HANDOFF_SIGNOFF_RUN=$(HANDOFF_SIGNOFF)/$(1) HANDOFF_TOLERANCE=$(HANDOFF_TOLERANCE) \
  HANDOFF_LIBS_SS="$(HANDOFF_KIT_SS) $(call handoff_macro_libs,$(1),slow)" \
  HANDOFF_LIBS_FF="$(HANDOFF_KIT_FF) $(call handoff_macro_libs,$(1),fast)"
HANDOFF_STA_RUN = $(HANDOFF_STA) -no_splash -exit scripts/handoff_sta.tcl

.PHONY: handoff-sta handoff-sta-selftest $(addprefix handoff-sta-,prach_part prach_part_eco prach_top prach_top_eco)

# Every design is run, and the table printed, before the target fails.
handoff-sta: $(HANDOFF_KIT_COPIES)
	@status=0; $(MAKE) --no-print-directory -k $(addprefix handoff-sta-,$(HANDOFF_DESIGNS)) || status=1; \
	printf '%-15s %-6s %-3s %-6s %10s %10s %8s  %s\n' design mode cor check sign-off sta gap verdict; \
	for design in $(HANDOFF_DESIGNS); do \
	  cat $(HANDOFF_STA_OUT)/$$design/summary.txt 2>/dev/null || echo "$$design: no result"; \
	done; \
	exit $$status

$(addprefix handoff-sta-,prach_part prach_part_eco prach_top prach_top_eco): handoff-sta-%: $(HANDOFF_KIT_COPIES)
	rm -rf $(HANDOFF_STA_OUT)/$*
	$(call handoff_sta_env,$*) $(HANDOFF_STA_RUN)

# SELF-TEST
# A mode SDC that still sources the sign-off tool's SDC procedures must stop
# the check.
handoff-sta-selftest:
	@mkdir -p $(HANDOFF_STA_OUT)/selftest
	@log=$(HANDOFF_STA_OUT)/selftest/sources_signoff.log; \
	$(call handoff_sta_env,prach_part) HANDOFF_STA_OUT=$(HANDOFF_STA_OUT)/selftest/sources_signoff HANDOFF_MODES=func \
	  HANDOFF_SDC_func=tests/cases/handoff/sources_signoff.sdc $(HANDOFF_STA_RUN) > $$log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q "^HANDOFF STA FAIL: .*sources_signoff.sdc:[0-9]*.*sign-off tool" $$log; then \
	  echo "PASS sources_signoff (exit $$status): $$(grep -m1 'sign-off tool' $$log)"; \
	else \
	  echo "FAIL sources_signoff (exit $$status): the check let an SDC that sources the sign-off procedures through, see $$log"; exit 1; \
	fi
