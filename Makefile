include tools/flow.mk

.PHONY: all synth part-place part-report part-views part-image check-floorplan top-place top-report top-image equiv early design test model-test clean

all: part-place check-floorplan

# SYNTHESIS
synth: build/part/synth/prach_part.v build/top/synth/prach_top.v

# PARTITION LAYOUT
# The views come with every placement, because the top's sign-off
# configuration reads them.
part-place: $(PART_RESULTS)/3_place.odb $(PART_VIEW_FILES)
part-report: build/part/place_timing.rpt

part-views: $(PART_VIEW_FILES)
part-image: build/part/prach_part_placed.png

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

early: $(PART_RESULTS)/3_place.odb $(PART_VIEW_FILES) build/top/synth/prach_top.v
	signoff run signoff/prach_part.toml --early build/part/3_place.def
	signoff run signoff/prach_top.toml --early build/top/synth/prach_top.v

test:
	bash scripts/ci_steps.sh

model-test:
	python3 -m pytest -q tests/test_model.py

clean:
	rm -rf build/part build/top
