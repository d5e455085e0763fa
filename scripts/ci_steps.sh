#!/usr/bin/env bash
# Steps of the test command: sign-off front checks with mutants, model and unit
# benches, the partition through placement, equivalence, early sign-off and
# the floorplan check. Prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

THREADS=${THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-14}
export THREADS

passed=0
failed=0
step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
    tail -15 "build/ci/$name.log"
  fi
}

# MODEL AND UNIT BENCHES
step model python3 -m pytest -q tests/test_model.py
step unit-engine python3 tests/unit/engine/run.py --lanes 1 2 --sizes 839 139 --work "$PWD/build/ci/unit-engine"
step unit-front python3 tests/unit/front/run.py
step unit-part python3 tests/unit/part/run.py
step unit-top sh tests/unit/top/run.sh

# SIGN-OFF FRONT CHECKS
# Each level runs the bench and its mutants; open items stand in
# signoff/pending, which turns a listed miss into an open verdict.
step signoff-part signoff run signoff/prach_part.toml --only lock,design,bench,mutants -j "$SIGNOFF_JOBS" --out build/ci/signoff-part
step signoff-top signoff run signoff/prach_top.toml --only lock,design,bench,mutants -j "$SIGNOFF_JOBS" --out build/ci/signoff-top

# PARTITION LAYOUT THROUGH PLACEMENT
step part-place make part-place part-report
step equiv make equiv
step early-part signoff run signoff/prach_part.toml --early build/part/3_place.def --out build/ci/early-part
step top-synth make build/top/synth/prach_top.v
step early-top signoff run signoff/prach_top.toml --early build/top/synth/prach_top.v --out build/ci/early-top
step floorplan make check-floorplan

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
