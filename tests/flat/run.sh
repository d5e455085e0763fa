#!/bin/sh
root=$(cd "$(dirname "$0")/../.." && pwd)
cd "$root"
cases=tests/cases/flat
out=${FLAT_OUT:-build/flat/selftest}
mkdir -p "$out"

export FLAT_TOP=mini_top FLAT_PART=mini_part FLAT_COPIES="u_part0 u_part1" FLAT_ESTIMATED=0
export FLAT_TOP_NETLIST=$cases/top.v FLAT_PART_NETLIST=$cases/part.v
failed=0

# name, expected text, then the settings that differ from the good inputs
check() {
  name=$1
  expected=$2
  shift 2
  log=$out/$name.log
  env FLAT_OUT="$out/$name" FLAT_MODES=func FLAT_SDC=$cases/mini.sdc \
    FLAT_TOP_PARASITICS=$cases/top FLAT_PART_PARASITICS=$cases/part "$@" $FLAT_RUN > "$log" 2>&1
  status=$?
  if [ "$expected" = "FLAT PASS" ]; then
    [ $status -eq 0 ] && grep -q "^FLAT PASS" "$log"
  else
    [ $status -ne 0 ] && grep -q "^FLAT FAIL: .*$expected" "$log"
  fi
  if [ $? -eq 0 ]; then
    echo "PASS $name (exit $status): $(grep -m1 '^FLAT ' "$log")"
  else
    echo "FAIL $name (exit $status), see $log"
    failed=1
  fi
}

check good "FLAT PASS" FLAT_MODES="func shift"
check missing_spef "missing $cases/gone/SS.spef" FLAT_PART_PARASITICS=$cases/gone
check wrong_instance "holds parasitics of 'mini_top', not of mini_part" FLAT_PART_PARASITICS=$cases/top
check unannotated "2 drivers without parasitics" FLAT_PART_PARASITICS=$cases/part_short
check stale_constraint "nothing matches get_ports old_din" FLAT_SDC=$cases/stale.sdc
check negative_slack "negative slack, setup (SS)" FLAT_SDC=$cases/tight.sdc
check slow_hold "negative slack, hold (SS)" FLAT_SDC=$cases/slow_hold.sdc

sed -n '/^Flat timing/,/^FLAT PASS/p' "$out/good.log"
exit $failed
