{
  "top": "lpm_top",
  "files": [
    "rtl/lpm_pkg.sv",
    "rtl/lpm_sram_256x128.sv",
    "rtl/lpm_sram_256x256.sv",
    "rtl/lpm_sram_2048x39.sv",
    "rtl/lpm_clock_gate.sv",
    "rtl/lpm_reset_sync.sv",
    "rtl/lpm_tile_decode_dense.sv",
    "rtl/lpm_tile_decode_bitmap.sv",
    "rtl/lpm_tile_decode_keylist.sv",
    "rtl/lpm_tile_decode_skip.sv",
    "rtl/lpm_tile.sv",
    "rtl/lpm_leaf_match.sv",
    "rtl/lpm_leaf.sv",
    "rtl/lpm_ingress.sv",
    "rtl/lpm_root_stage.sv",
    "rtl/lpm_result_stage.sv",
    "rtl/lpm_wake.sv",
    "rtl/lpm_reset_ctrl.sv",
    "rtl/lpm_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "lpm_tb",
    "files": [
      "tb/lpm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=formats",
      "+test=interleave",
      "+test=idle",
      "+test=reset_traffic",
      "+test=reset_pulse",
      "+test=split_write",
      "+test=test_reset",
      "+test=opcodes",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/lpm_model.py",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x256",
    "fakeram_256x128",
    "lpm_tile",
    "lpm_leaf"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lpm_top/setup.tcl",
    "sdc": [
      "constraints/lpm_top_func.sdc"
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