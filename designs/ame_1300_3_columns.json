{
  "top": "ame",
  "files": [
    "rtl/ame_pkg.sv",
    "rtl/sync_two_flop.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/mvd_estimator.sv",
    "rtl/subblock_vectors.sv",
    "rtl/pass_sequencer.sv",
    "rtl/reference_fetch.sv",
    "rtl/interpolation_column.sv",
    "rtl/residual_hadamard.sv",
    "rtl/original_store.sv",
    "rtl/search_datapath.sv",
    "rtl/cost_compare.sv",
    "rtl/vector_store.sv",
    "rtl/ring_node.sv",
    "rtl/ame.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.7692,
      "target_ns": 0.7692
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ame_tb",
    "files": [
      "tb/ame_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=edges",
      "+test=sizes +area_reuse",
      "+test=lambda",
      "+test=backpressure +fills +result_hold",
      "+test=core_reset",
      "+test=ring",
      "+test=ring_reset",
      "+test=core_reset_handshake +clear_event",
      "+test=readout_reset +late_vectors",
      "+test=reset_sweep +reset_areas"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/ame_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func_1300.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  },
  "defines": [
    "AME_COLUMNS=3"
  ],
  "generated": "by scripts/grade_design from designs/ame_3_columns.json and signoff/ame_1300.limits.toml for the 1300 grade; do not edit"
}
