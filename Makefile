include tools/flow.mk
include tools/checks.mk
include tools/flat.mk

.PHONY: all synth part-place part-report part-views part-image check-floorplan part-cts part-grt part-route part-final part-handoff part-final-image part-signoff signoff top-place top-report top-image top-cts top-grt top-route top-final top-final-image equiv early design test model-test clean

all: part-place check-floorplan

# SYNTHESIS
synth: build/part/synth/prach_part.v build/top/synth/prach_top.v

# PARTITION LAYOUT
# Views of the placed partition come with every placement, for the top's
# early sign-off; the routed partition's views are the top's inputs.
part-place: $(PART_RESULTS)/3_place.odb $(PART_PLACED_VIEW_FILES)
part-report: build/part/place_timing.rpt

part-views: $(PART_VIEW_FILES)
part-image: build/part/prach_part_placed.png
part-final-image: build/part/prach_part_routed.png

# The clock tree, global and detailed routing, and the GDS with its DEF.
part-cts: $(PART_RESULTS)/4_cts.odb
part-grt: $(PART_RESULTS)/5_1_grt.odb
part-route: $(PART_RESULTS)/5_route.odb
part-final: build/part/6_final.def

# HAND-OFF VIEWS
# The routed partition as the top and chip integration take it: layout,
# abstract, timing views a corner, netlist, parasitics and constraints.
PART_HANDOFF := build/handoff/prach_part
part-handoff: $(PART_VIEW_FILES) build/part/6_final.gds
	mkdir -p $(PART_HANDOFF)
	cp build/part/6_final.gds $(PART_HANDOFF)/prach_part.gds
	cp build/part/6_final.def $(PART_HANDOFF)/prach_part.def
	cp $(PART_RESULTS)/6_final.v $(PART_HANDOFF)/prach_part.v
	cp $(PART_VIEW_FILES) $(PART_HANDOFF)/
	for corner in slow typical fast; do cp $(PART_VIEWS)/prach_part_$$corner.spef $(PART_HANDOFF)/; done
	cp constraints/prach_part.sdc $(PART_HANDOFF)/
	ls $(PART_HANDOFF)

check-floorplan: $(PART_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def build/part/3_place.def --config flow/part/config.mk

# TOP LAYOUT
top-place: $(TOP_RESULTS)/3_place.odb
top-report: build/top/place_timing.rpt
top-image: build/top/prach_top_placed.png

# The clock tree, global and detailed routing, and the GDS with the
# partitions merged, with its DEF.
top-cts: $(TOP_RESULTS)/4_cts.odb
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: build/top/6_final.def
top-final-image: build/top/prach_top_routed.png

# EQUIVALENCE
equiv: build/part/equiv/pass

# SIGN-OFF
design:
	signoff run signoff/prach_part.toml --only lock,design,bench
	signoff run signoff/prach_top.toml --only lock,design,bench

part-signoff: build/part/6_final.def
	signoff run signoff/prach_part.toml --out build/signoff/prach_part -j 8

# Both levels from their sources to GDS, each signed off in full (the top's
# levels check reads the partition's run), then the own checks of the routed
# layouts and flat timing across the hierarchy.
SIGNOFF_JOBS ?= 13
signoff:
	$(MAKE) part-final part-views part-final-image
	signoff run signoff/prach_part.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) top-final top-final-image
	signoff run signoff/prach_top.toml -j $(SIGNOFF_JOBS) --record
	$(MAKE) checks checks-top flat-timing

early: $(PART_RESULTS)/3_place.odb $(PART_PLACED_VIEW_FILES) build/top/synth/prach_top.v
	signoff run signoff/prach_part.toml --early build/part/3_place.def
	signoff run signoff/prach_top.toml --early build/top/synth/prach_top.v -D views=views_placed

test:
	bash scripts/ci_steps.sh

model-test:
	python3 -m pytest -q tests/test_model.py

clean:
	rm -rf build/part build/top
