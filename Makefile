include tools/flow.mk

.PHONY: all synth part-place part-report part-views part-image check-floorplan part-cts part-grt part-route part-final part-signoff top-place top-report top-image equiv early design test model-test clean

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

# The clock tree, global and detailed routing, and the GDS with its DEF.
part-cts: $(PART_RESULTS)/4_cts.odb
part-grt: $(PART_RESULTS)/5_1_grt.odb
part-route: $(PART_RESULTS)/5_route.odb
part-final: build/part/6_final.def

check-floorplan: $(PART_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def build/part/3_place.def --config flow/part/config.mk

# TOP LAYOUT
top-place: $(TOP_RESULTS)/3_place.odb
top-report: build/top/place_timing.rpt
top-image: build/top/prach_top_placed.png

# EQUIVALENCE
equiv: build/part/equiv/pass

# SIGN-OFF
design:
	signoff run signoff/prach_part.toml --only lock,design,bench
	signoff run signoff/prach_top.toml --only lock,design,bench

part-signoff: build/part/6_final.def
	signoff run signoff/prach_part.toml --out build/signoff/prach_part -j 8

early: $(PART_RESULTS)/3_place.odb $(PART_PLACED_VIEW_FILES) build/top/synth/prach_top.v
	signoff run signoff/prach_part.toml --early build/part/3_place.def
	signoff run signoff/prach_top.toml --early build/top/synth/prach_top.v -D views=views_placed

test:
	bash scripts/ci_steps.sh

model-test:
	python3 -m pytest -q tests/test_model.py

clean:
	rm -rf build/part build/top
