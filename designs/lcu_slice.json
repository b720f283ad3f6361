{
  "top": "lcu_slice",
  "files": [
    "rtl/lcu_pkg.sv",
    "rtl/lcu_slice.sv",
    "rtl/lcu_bank_map.sv",
    "rtl/lcu_butterfly.sv",
    "rtl/lcu_merge.sv",
    "rtl/lcu_merge_lane.sv",
    "rtl/lcu_corner_turn.sv",
    "rtl/lcu_bank_ram.sv",
    "rtl/lcu_out_queue.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "lcu_tb",
    "files": [
      "rtl/lcu_pkg.sv",
      "rtl/lcu.sv",
      "rtl/lcu_addr_gen.sv",
      "rtl/lcu_loop_count.sv",
      "rtl/lcu_axil_regs.sv",
      "rtl/lcu_desc_queue.sv",
      "rtl/lcu_exchange.sv",
      "rtl/lcu_reset_sync.sv",
      "rtl/lcu_scan_mux.sv",
      "rtl/lcu_sync.sv",
      "rtl/lcu_sequencer.sv",
      "rtl/lcu_write_issue.sv",
      "rtl/lcu_merge_credits.sv",
      "rtl/lcu_write_plan.sv",
      "rtl/lcu_read_issue.sv",
      "rtl/lcu_read_plan.sv",
      "rtl/lcu_transpose_issue.sv",
      "rtl/lcu_stage_ram.sv",
      "tb/lcu_tb_pkg.sv",
      "tb/lcu_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "instance": "dut.u_slice_0",
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=hazards",
      "+test=merge_full",
      "+test=resets",
      "+test=transpose",
      "+test=strides",
      "+test=axil",
      "+test=vectors",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/lcu_model.py",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lcu_slice/config.mk",
    "sdc": [
      "flow/constraints/lcu_slice_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_stream_bytes_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
