{
  "top": "gemm_top",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/leading_zero_count.sv",
    "rtl/carry_save_row.sv",
    "rtl/fp8_decode.sv",
    "rtl/fp_add.sv",
    "rtl/fp_dot_product.sv",
    "rtl/mac_lane.sv",
    "rtl/acc_regfile.sv",
    "rtl/checkpoint_bank.sv",
    "rtl/operand_buffer.sv",
    "rtl/tile_sequencer.sv",
    "rtl/gemm_tile.sv",
    "rtl/reset_pipeline.sv",
    "rtl/operand_port.sv",
    "rtl/operand_router.sv",
    "rtl/operand_trunk.sv",
    "rtl/checksum_lane.sv",
    "rtl/expected_sums.sv",
    "rtl/tolerance_comparator.sv",
    "rtl/recompute_sequencer.sv",
    "rtl/drain_collector.sv",
    "rtl/status_port.sv",
    "rtl/scan_edge.sv",
    "rtl/gemm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "gemm_top_tb",
    "files": [
      "tb/gemm_top_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 12,
    "plusargs": [
      "+test=workload",
      "+test=formats +passes=6",
      "+test=mismatch +passes=4",
      "+test=repeated +passes=4",
      "+test=special +passes=12",
      "+test=drain_clear +case=drain_first,drain_clear +passes=4",
      "+test=odd_lengths +case=odd_lengths,basic +passes=3",
      "+test=protocol +case=protocol,stale_mask +passes=3",
      "+test=backpressure +case=drain_first,mismatch,drain_clear,protocol +passes=2",
      "+test=backpressure +case=special,repeated,stale_mask,basic,formats,odd_lengths +seed=2",
      "+test=reset +case=drain_clear +passes=2",
      "+test=reset +case=mismatch +seed=2 +passes=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gemm_model.py",
  "macros": [
    "gemm_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_top.mk",
    "sdc": [
      "constraints/flow_gemm_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_macs_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}