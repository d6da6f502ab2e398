{
  "top": "kafue_perm",
  "files": [
    "rtl/kafue_perm_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/ring_frame.sv",
    "rtl/slice_ring_node.sv",
    "rtl/index_decode.sv",
    "rtl/first_select.sv",
    "rtl/second_select.sv",
    "rtl/load_return_stage.sv",
    "rtl/perm_slice.sv",
    "rtl/reset_control.sv",
    "rtl/top_ring_node.sv",
    "rtl/permute_counter.sv",
    "rtl/operand_stage.sv",
    "rtl/result_stage.sv",
    "rtl/kafue_perm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.833,
      "target_ns": 0.833
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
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
    "top": "kafue_perm_tb",
    "files": [
      "tb/kafue_perm_tb_pkg.sv",
      "tb/kafue_perm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/permute_cases.hex",
      "tests/cases/ring_steps.hex"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=random +seed=1",
      "+test=directed",
      "+test=ring",
      "+test=enables",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=both_resets",
      "+test=counter_reset",
      "+test=review",
      "+test=random +seed=2 +ring_ns=13.61",
      "+test=windows +seed=3 +ring_ns=10.37"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/kafue_perm_model.py",
  "macros": [
    "perm_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/settings.tcl",
    "sdc": [
      "constraints/kafue_perm_func.sdc"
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
