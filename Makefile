include tools/flow.mk
include tools/checks.mk
include tools/flat.mk

.PHONY: all synth part-place part-report part-views part-image check-floorplan part-cts part-grt part-route part-final part-final-image part-signoff signoff top-place top-report top-image top-cts top-grt top-route top-final top-final-image equiv early design test model-test clean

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

# The release run: both levels of the frozen design and of the ECO from
# their sources to GDS, each signed off with the release bars (the top's
# levels check reads its partition's run), the own checks of the routed
# layouts, flat timing and the hand-off. The frozen and ECO chains run side by
# side at 7 cores each, and build/release/times.csv gives each stage's time.
# RELEASE_STAGES limits one sitting to the stages that it names, and a later
# sitting keeps the stages that passed with the same inputs. A sitting that
# runs one chain can give its sign-off runs RELEASE_JOBS=14.
SIGNOFF_JOBS ?= 13
RELEASE_JOBS ?= 7
signoff:
	SIGNOFF_JOBS=$(RELEASE_JOBS) THREADS=8 bash scripts/signoff_release.sh

early: $(PART_RESULTS)/3_place.odb $(PART_PLACED_VIEW_FILES) build/top/synth/prach_top.v
	signoff run signoff/prach_part.toml --early build/part/3_place.def
	signoff run signoff/prach_top.toml --early build/top/synth/prach_top.v -D views=views_placed

test:
	bash scripts/ci_steps.sh

model-test:
	python3 -m pytest -q tests/test_model.py

clean:
	rm -rf build/part build/top

# ROUNDING ECO
# The ECO's sources are a copy of the frozen ones with eco/rounding.patch
# applied, and its bench cases come from the model with the scaler rounding
# half to even. The frozen sources are never touched. The layout stage, on
# the frozen routed database, is in tools/eco.mk.
ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_COPIED := rtl tb tests model scripts designs doc

# Only registers of the patched module's instances have their cones rebuilt.
ECO_SCOPE := g_lane*.u_lane.*

include tools/eco.mk

# HAND-OFF
# make handoff collects the frozen and ECO designs of both levels, with a
# manifest, from what the flows, sign-off runs and flat timing left.
include tools/handoff.mk

.PHONY: eco-src eco-unit eco-layout eco-views eco-top eco-image eco-flat eco-signoff

eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: eco/rounding.patch eco/design_json.py $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*')
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	patch -d $(ECO_SRC) -p1 --batch --no-backup-if-mismatch --reject-file=- < eco/rounding.patch
	python3 $(ECO_SRC)/scripts/gen_vectors.py --rounding even --out $(ECO_SRC)/tests/cases
	python3 eco/design_json.py designs/prach_part.json $(ECO_SRC) $(ECO_WORK)/prach_part.json
	python3 eco/design_json.py designs/prach_top.json $(ECO_SRC) $(ECO_WORK)/prach_top.json
	touch $@

# The engine and partition unit benches on the patched copy, against the
# model with the rounding change.
eco-unit: $(ECO_SRC)/patched
	python3 $(ECO_SRC)/tests/unit/engine/run.py --lanes 1 2 --sizes 839 139 --work $(CURDIR)/$(ECO_WORK)/unit-engine
	python3 $(ECO_SRC)/tests/unit/part/run.py prach_part

# The ECO on the frozen routed partition, to GDS, with the list of what it
# changed for sign-off's [frozen] check.
eco-layout: $(ECO_WORK)/6_final.def $(ECO_WORK)/frozen_except.toml $(ECO_LAYOUT)/frozen_timing.out

$(ECO_WORK)/6_final.def $(ECO_WORK)/6_final.gds: $(ECO_RESULTS)/6_final.gds

$(ECO_WORK)/frozen_except.toml: $(ECO_RESULTS)/6_1_fill.odb eco/frozen_except.py
	python3 eco/frozen_except.py $(ECO_RESULTS) $@

# The ECO partition's views, and the frozen top with the ECO partition.
eco-views: $(ECO_VIEW_FILES)
eco-top: $(TOP_ECO_RESULTS)/6_final.gds
eco-image: build/eco/prach_part_eco_routed.png

# Flat timing across both levels with the ECO partition, from the two ECO
# sign-off runs.
eco-flat:
	$(MAKE) flat-timing FLAT_OUT=build/flat_eco FLAT_PART_RUN=build/signoff/prach_part_eco \
	  FLAT_TOP_RUN=build/signoff/prach_top_eco

eco-signoff: $(ECO_SRC)/patched $(ECO_WORK)/6_final.def $(ECO_WORK)/frozen_except.toml $(TOP_ECO_RESULTS)/6_final.gds
	signoff run signoff/prach_part_eco.toml --out build/signoff/prach_part_eco -j $(SIGNOFF_JOBS) --record
	signoff run signoff/prach_top_eco.toml --out build/signoff/prach_top_eco -j $(SIGNOFF_JOBS) --record
