#!/usr/bin/env bash
# Steps of the test command: model and unit benches, the bench runs with
# probes inside the design, the rounding ECO's
# patched sources and their unit benches, sign-off front checks
# with coverage and mutants, the partition through placement, equivalence,
# early sign-off at both levels, the floorplan and scan check, and the
# self-tests of the own checks. Routing and the checks of routed layouts are
# left to make signoff. Prints one line per step and a closing count.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

THREADS=${THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-7}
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
step bench-probes make bench-probes

# ROUNDING ECO SOURCES
# The patched copy and its unit benches against the model in the rounding
# setting. The ECO's layout and sign-off need the routed partition, so they
# are left to make eco-signoff.
step eco-src make eco-src
step eco-unit make eco-unit

# SIGN-OFF FRONT CHECKS
# Each level runs the bench, coverage and mutants, the two levels side by
# side. Open items stand in signoff/pending, which turns a listed miss into an
# open verdict.
background() {
  local name=$1
  shift
  ( start=$SECONDS
    "$@" > "build/ci/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "build/ci/$name.rc" ) &
}
collect() {
  local name=$1
  local rc seconds
  read -r rc seconds < "build/ci/$name.rc" || rc=1
  if [ "$rc" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL $name ($seconds s), last lines of build/ci/$name.log:"
    tail -15 "build/ci/$name.log"
  fi
}
rm -f build/ci/signoff-part.rc build/ci/signoff-top.rc
background signoff-part signoff run signoff/prach_part.toml --only lock,design,bench,coverage,mutants -j "$SIGNOFF_JOBS" --out build/ci/signoff-part
background signoff-top signoff run signoff/prach_top.toml --only lock,design,bench,coverage,mutants -j "$SIGNOFF_JOBS" --out build/ci/signoff-top
wait
collect signoff-part
collect signoff-top

# PARTITION LAYOUT THROUGH PLACEMENT
step part-place make part-place part-report
step equiv make equiv
step early-part signoff run signoff/prach_part.toml --early build/part/3_place.def --out build/ci/early-part
step top-synth make build/top/synth/prach_top.v
step early-top signoff run signoff/prach_top.toml --early build/top/synth/prach_top.v -D views=views_placed --out build/ci/early-top
step floorplan make check-floorplan

# SELF-TESTS OF THE OWN CHECKS
# Each check on its bad case; the clock slew case reads the placed partition.
step checks-selftest make checks-selftest
step flat-selftest make flat-selftest
step handoff-selftest make handoff-sta-selftest

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
