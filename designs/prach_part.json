{
  "top": "prach_part",
  "files": [
    "rtl/common/prach_pkg.sv",
    "rtl/common/prach_coef_pkg.sv",
    "rtl/part/engine_pkg.sv",
    "rtl/common/clk_gate.sv",
    "rtl/common/sync_cell.sv",
    "rtl/part/bank_ram.sv",
    "rtl/part/hist_ram.sv",
    "rtl/part/front_mul.sv",
    "rtl/part/smp_in.sv",
    "rtl/part/cp_strip.sv",
    "rtl/part/nco_mixer.sv",
    "rtl/part/decim_chain.sv",
    "rtl/part/capture_wr.sv",
    "rtl/part/cmd_cursor.sv",
    "rtl/part/dft_ctrl.sv",
    "rtl/part/bfly_lane.sv",
    "rtl/part/twiddle_rom.sv",
    "rtl/part/bank_xbar.sv",
    "rtl/part/result_out.sv",
    "rtl/part/part_cfg.sv",
    "rtl/part/prach_part.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9042,
      "target_ns": 0.9042
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "prach_tb",
    "files": [
      "rtl/common/prach_pkg.sv",
      "rtl/common/prach_coef_pkg.sv",
      "rtl/part/engine_pkg.sv",
      "rtl/common/clk_gate.sv",
      "rtl/common/sync_cell.sv",
      "rtl/part/bank_ram.sv",
      "rtl/part/hist_ram.sv",
      "rtl/part/front_mul.sv",
      "rtl/part/smp_in.sv",
      "rtl/part/cp_strip.sv",
      "rtl/part/nco_mixer.sv",
      "rtl/part/decim_chain.sv",
      "rtl/part/capture_wr.sv",
      "rtl/part/cmd_cursor.sv",
      "rtl/part/dft_ctrl.sv",
      "rtl/part/bfly_lane.sv",
      "rtl/part/twiddle_rom.sv",
      "rtl/part/bank_xbar.sv",
      "rtl/part/result_out.sv",
      "rtl/part/part_cfg.sv",
      "rtl/part/prach_part.sv",
      "rtl/top/top_sched_pkg.sv",
      "rtl/top/tbl_ram.sv",
      "rtl/top/rst_sync.sv",
      "rtl/top/ahb_regs.sv",
      "rtl/top/cfg_cdc.sv",
      "rtl/top/occ_seq.sv",
      "rtl/top/tbl_bcast.sv",
      "rtl/top/smp_pipe.sv",
      "rtl/top/top_res_buffer.sv",
      "rtl/top/top_res_slice.sv",
      "rtl/top/res_collect.sv",
      "rtl/top/top_cfg_spine.sv",
      "rtl/top/prach_top.sv",
      "tb/tb_stream_source.sv",
      "tb/tb_ahb_master.sv",
      "tb/tb_result_checker.sv",
      "tb/tb_held_outputs.sv",
      "tb/prach_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=drop +case=drop +seed=3",
      "+test=errors +case=errors +seed=5",
      "+test=refuse +case=refuse",
      "+test=flush +case=flush",
      "+test=late +case=late",
      "+test=workload +case=change +ahb_resets=12",
      "+test=fmt3 +case=fmt3",
      "+test=overlap +case=overlap",
      "+test=missed +case=missed"
    ],
    "instance": "dut.u_part0"
  },
  "spec": "doc/spec.rst",
  "model": "model/partition.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/part/config.mk",
    "sdc": [
      "constraints/prach_part.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
