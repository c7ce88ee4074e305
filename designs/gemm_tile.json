{
  "top": "gemm_tile",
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
    "rtl/gemm_tile.sv"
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
    "top": "gemm_tile_tb",
    "files": [
      "tb/gemm_tile_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 2,
    "plusargs": [
      "+test=workload",
      "+test=workload +case=basic,commit,special",
      "+test=basic +passes=8",
      "+test=commit +passes=8",
      "+test=special +passes=16",
      "+test=special +passes=16 +seed=2",
      "+test=reset +case=commit +passes=4",
      "+test=reset +case=special +passes=4 +seed=2",
      "+test=reset +case=basic +passes=4 +seed=3",
      "+test=workload +case=codes,infinities,normalize",
      "+test=codes +case=codes,infinities,normalize +passes=4"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/gemm_model.py",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": "flow/gemm_tile.mk",
    "sdc": [
      "constraints/flow_gemm_tile.sdc"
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