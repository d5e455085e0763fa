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
HANDOFF_RCX := $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_TOOL := python3 scripts/handoff_manifest.py --handoff $(HANDOFF)

# The unannotated lists of a passing flat run are empty, and the annotation
# counts stand in each mode's .tsv, so the lists are left out.
HANDOFF_FLAT := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,SS FF,\
  $(foreach kind,paths.rpt tsv log,$(mode).$(corner).$(kind))))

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

# LAYOUT AND CONSTRAINTS
define handoff_common
	rm -rf $(HANDOFF)/$(1) $(HANDOFF)/.work/$(1).tsv $(HANDOFF)/MANIFEST.csv
	mkdir -p $(HANDOFF)/$(1) $(HANDOFF)/.work
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ $(call handoff_input,$(1),1) $(HANDOFF)/$(1)/$(1).gds
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ $(call handoff_input,$(1),2) $(HANDOFF)/$(1)/$(1).def
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ $(call handoff_input,$(1),3) $(HANDOFF)/$(1)/$(1).odb
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ $(call handoff_input,$(1),4) $(HANDOFF)/$(1)/$(1).v
	@$(foreach mode,$(HANDOFF_MODES),$(HANDOFF_TOOL) mode-sdc --design $(1) --target $@ --config $(call handoff_input,$(1),5) \
	  --mode $(mode) --hold "$(HANDOFF_HOLD_$(mode))" $(call handoff_input,$(1),6) $(HANDOFF)/$(1)/$(1).$(mode).sdc &&) true
	@$(foreach file,$(HANDOFF_FLAT),$(HANDOFF_TOOL) copy --design $(1) --target $@ \
	  --note "flat timing, $(if $(findstring eco,$(1)),ECO,frozen) run" $(call handoff_input,$(1),7)/$(file) $(HANDOFF)/$(1)/flat/$(file) &&) true
endef

# PARTITION VIEWS
# Arguments: design and views folder. The Liberty and SPEF keep one file a
# corner, as the views were written.
define handoff_views
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ --note "abstract of cell prach_part" \
	  $(2)/prach_part.lef $(HANDOFF)/$(1)/$(1).lef
	@$(foreach corner,$(HANDOFF_CORNERS),\
	  $(HANDOFF_TOOL) copy --design $(1) --target $@ --note "timing model of cell prach_part, $(corner) corner" \
	    $(2)/prach_part_$(corner).lib $(HANDOFF)/$(1)/$(1)_$(corner).lib && \
	  $(HANDOFF_TOOL) copy --design $(1) --target $@ --note "$(corner) corner" \
	    $(2)/prach_part_$(corner).spef $(HANDOFF)/$(1)/$(1)_$(corner).spef &&) true
endef

# TOP PARASITICS
# Arguments: design, the partition's views folder and a note on its
# abstract. Each corner is extracted from the handed-off database in a
# session of its own. ASAP7 has one set of extraction rules, so the three
# files come out alike.
define handoff_top
	@$(HANDOFF_TOOL) copy --design $(1) --target $@ --note "$(3)" \
	  $(2)/prach_part.lef $(HANDOFF)/$(1)/prach_part.lef
	for corner in $(HANDOFF_CORNERS); do \
	  spef=$(HANDOFF)/$(1)/$(1)_$$corner.spef; log=$(HANDOFF)/.work/$(1)_$$corner.log; \
	  ODB_FILE=$(HANDOFF)/$(1)/$(1).odb RCX_RULES=$(HANDOFF_RCX) SPEF_FILE=$$spef.part \
	  $(PNR) -exit -no_init -threads $(HANDOFF_THREADS) scripts/write_spef.tcl > $$log 2>&1 \
	    || { tail -20 $$log; exit 1; }; \
	  mv $$spef.part $$spef; \
	  grep -h "extract_parasitics: wall" $$log; \
	  $(HANDOFF_TOOL) record --design $(1) --target $@ --note "$$corner corner" \
	    --step "extract_parasitics, write_spef (scripts/write_spef.tcl)" $$spef $(HANDOFF)/$(1)/$(1).odb $(HANDOFF_RCX) \
	    || exit 1; \
	done
endef

handoff-prach_part:
	$(call handoff_common,prach_part)
	$(call handoff_views,prach_part,$(PART_VIEWS))

handoff-prach_part_eco:
	$(call handoff_common,prach_part_eco)
	$(call handoff_views,prach_part_eco,$(ECO_VIEWS))

handoff-prach_top:
	$(call handoff_common,prach_top)
	$(call handoff_top,prach_top,$(PART_VIEWS),abstract of the partition that the top was built with)

handoff-prach_top_eco:
	$(call handoff_common,prach_top_eco)
	$(call handoff_top,prach_top_eco,$(ECO_VIEWS),abstract of the ECO partition as the GDS merge and sign-off take it; \
	  the top was routed against the frozen abstract)
