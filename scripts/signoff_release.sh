#!/usr/bin/env bash
# Release run: both levels of the frozen design and of the rounding ECO from
# their sources to GDS, each signed off with the release bars, then the own
# checks, flat timing and the hand-off with its plain timing check. Stage
# times go to build/release.
set -u
cd "$(dirname "$0")/.."

OUT=build/release
JOBS=${SIGNOFF_JOBS:-7}
FLOW_THREADS=${THREADS:-8}
ONLY=${RELEASE_STAGES:-}
mkdir -p "$OUT"
exec 9> "$OUT/sitting.lock"
if ! flock -n 9; then
  echo "another sitting of the release run is under way" >&2
  exit 2
fi
[ -f "$OUT/times.csv" ] || echo "stage,start,end,seconds,result" > "$OUT/times.csv"

# STAGE KEYS
# The whole run takes longer than one working session, so it can be made in
# sittings (RELEASE_STAGES names the stages of one). A stage that passed is
# kept only while everything that can change its result is the same, by
# content: the installed tools, the stage's own command, and every committed
# file apart from the documents, the run records and this script, whose
# other lines only order and key the stages. A layout does not read the
# sign-off configuration; a sign-off stage also takes the body of release()
# and its own configuration's rows of the sign-off record, which its record
# check reads, so that renewing one configuration's figures leaves the
# others' stages standing.
TOOL_KEY=$(make -s tool-key)
if ! git diff --quiet HEAD -- . ':!README.md' ':!doc' ':!runs' runs/signoff.csv \
    || [ -n "$(git ls-files --others --exclude-standard -- . ':!build')" ]; then
  echo "the checkout differs from its commit, so no stage can be keyed" >&2
  exit 2
fi
stage_key() {
  local name=$1
  shift
  local skip=(':!README.md' ':!doc' ':!runs' ':!scripts/signoff_release.sh')
  case $name in
    *-layout) skip+=(':!signoff') ;;
  esac
  {
    git ls-files -s -- . "${skip[@]}"
    echo "$TOOL_KEY"
    echo "$*"
    if [ "$1" = release ]; then
      declare -f release
      grep "^$(basename "$2" .toml)," runs/signoff.csv
    fi
  } | sha256sum | cut -c1-16
}
echo "sitting,$(date -u +%FT%TZ),,,tools ${TOOL_KEY:0:12} at $(git rev-parse --short HEAD)" >> "$OUT/times.csv"

# STAGES
# A stage runs once the stages it names have passed, and is skipped if any
# of them failed. A name that ends in ~ only has to have ended, so that a
# top is still signed off, and its checks run, after a failed run below it.
# Each stage writes its log and its exit code under build/release.
# The stage list is read twice: first to drop each result whose stage did
# not pass or whose key has changed, so that no stage waits on a stale one,
# then to run.
stage() {
  local name=$1 needs=$2
  shift 2
  if [ "$MODE" = key ]; then
    if [ -f "$OUT/$name.rc" ] && { [ "$(cat "$OUT/$name.rc")" != 0 ] \
        || [ "$(cat "$OUT/$name.key" 2>/dev/null)" != "$(stage_key "$name" "$@")" ]; }; then
      rm -f "$OUT/$name.rc" "$OUT/$name.key"
    fi
    return
  fi
  if [ -f "$OUT/$name.rc" ]; then
    echo "$name,,,,passed in an earlier sitting" >> "$OUT/times.csv"
    echo "$(date -u +%TZ) $name: passed in an earlier sitting with the same key"
    return
  fi
  if [ -n "$ONLY" ] && [[ " $ONLY " != *" $name "* ]]; then
    echo "$name,,,,not in this sitting" >> "$OUT/times.csv"
    echo notrun > "$OUT/$name.rc"
    return
  fi
  local need
  for need in $needs; do
    local base=${need%"~"}
    while [ ! -f "$OUT/$base.rc" ]; do
      sleep 20
    done
    local result
    result=$(cat "$OUT/$base.rc")
    if [ "$result" = skip ] || [ "$result" = notrun ] || { [ "$need" = "$base" ] && [ "$result" != 0 ]; }; then
      echo "skipped: $base did not pass" > "$OUT/$name.log"
      echo "$name,,,,skipped" >> "$OUT/times.csv"
      echo skip > "$OUT/$name.rc"
      return
    fi
  done
  local start end rc
  start=$(date +%s)
  "$@" > "$OUT/$name.log" 2>&1
  rc=$?
  end=$(date +%s)
  echo "$name,$(date -u -d @"$start" +%FT%TZ),$(date -u -d @"$end" +%FT%TZ),$((end - start)),$rc" >> "$OUT/times.csv"
  echo "$rc" > "$OUT/$name.rc"
  stage_key "$name" "$@" > "$OUT/$name.key"
  echo "$(date -u +%TZ) $name: exit $rc after $((end - start)) s"
}

# A release run passes only with the verdict PASS under the release bars.
release() {
  local config=$1
  local name
  name=$(basename "$config" .toml)
  signoff run "$config" --release -j "$JOBS" --out "build/signoff/$name" || return 1
  python3 -c '
import json, sys
report = json.load(open(sys.argv[1]))
sys.exit(0 if report["verdict"] == "PASS" and report["release"] is True else 1)' "build/signoff/$name/report.json"
}

stages() {
# LAYOUTS
# The flows run one after another at a pinned thread count, ahead of the
# sign-off runs, so that no two of them share the cores.
stage part-layout "" make part-final part-views part-final-image THREADS="$FLOW_THREADS"
stage eco-layout "part-layout" make eco-src eco-layout eco-views eco-image THREADS="$FLOW_THREADS"
stage top-layout "part-layout" make top-final top-final-image THREADS="$FLOW_THREADS"
stage eco-top-layout "eco-layout top-layout" make eco-top THREADS="$FLOW_THREADS"

# SIGN-OFF
# The frozen and ECO chains run side by side, each top after its own
# partition, since the top's levels check reads the partition's run.
( stage part-signoff "top-layout eco-top-layout" release signoff/prach_part.toml
  stage top-signoff "part-signoff~" release signoff/prach_top.toml
  stage checks "top-signoff~" make checks checks-top flat-timing bench-probes ) &
( stage eco-part-signoff "top-layout eco-top-layout" release signoff/prach_part_eco.toml
  stage eco-top-signoff "eco-part-signoff~" release signoff/prach_top_eco.toml
  stage eco-checks "eco-top-signoff~" make checks-eco checks-top-eco eco-flat ) &
wait

# HAND-OFF
stage handoff "checks~ eco-checks~" make handoff handoff-sta
}
MODE=key stages
MODE=run stages

failed=0
for rc in "$OUT"/*.rc; do
  if [ "$(cat "$rc")" != 0 ]; then
    echo "not passed: $(basename "$rc" .rc) ($(cat "$rc"))"
    failed=1
  fi
done
cat "$OUT/times.csv"
[ "$failed" -eq 0 ]
