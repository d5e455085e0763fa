#!/bin/sh
# Builds and runs the top-level unit benches with two lanes and with one.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD:-$root/build/top}
cd "$root"

rtl="rtl/top/top_sched_pkg.sv rtl/common/sync_cell.sv rtl/common/clk_gate.sv
  rtl/top/rst_sync.sv rtl/top/ahb_regs.sv rtl/top/cfg_cdc.sv rtl/top/top_cfg_spine.sv
  rtl/top/smp_pipe.sv rtl/top/occ_seq.sv rtl/top/tbl_ram.sv rtl/top/tbl_bcast.sv
  rtl/top/top_res_buffer.sv rtl/top/top_res_slice.sv rtl/top/res_collect.sv
  rtl/top/prach_top.sv rtl/part/part_cfg.sv tb/models/fakeram7_2048x39.sv tb/models/ICGx1_ASAP7_75t_L.sv"
model=tests/unit/top/prach_part_bench_model.sv

# name, extra sources, run arguments
benches="tb_res:$model:+res_gen +seed=1 +ready_rate=60
tb_res:$model:+res_gen +seed=2 +ready_rate=100 +res_rate=100
tb_res:$model:+res_gen +seed=3 +ready_rate=60 +test_mode
tb_seq::
tb_cdc::+seed=1
tb_cdc::+seed=2
tb_cdc::+seed=3
tb_top:$model:
tb_apply:$model:"

for lanes in 2 1; do
  dir=$build/lanes$lanes
  mkdir -p "$dir"
  sed "s/localparam int LANES = [0-9]*;/localparam int LANES = $lanes;/" rtl/common/prach_pkg.sv > "$dir/prach_pkg.sv"
  rm -f "$dir"/*.built
  echo "$benches" | while IFS=: read -r name extra args; do
    if [ ! -e "$dir/$name.built" ]; then
      verilator --binary --timing --timescale 1ns/1ps -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module "$name" \
        "$dir/prach_pkg.sv" $rtl $extra "tests/unit/top/$name.sv" \
        --Mdir "$dir/$name" -o "$name" > "$dir/$name.build.log" 2>&1
      touch "$dir/$name.built"
    fi
    # shellcheck disable=SC2086
    if "$dir/$name/$name" $args > "$dir/$name.log" 2>&1 && grep -q '^PASS' "$dir/$name.log"; then
      echo "PASS lanes=$lanes $name $args"
    else
      echo "FAIL lanes=$lanes $name $args (see $dir/$name.log)"
      exit 1
    fi
  done
done
