{
  "top": "hdpc_top",
  "files": [
    "rtl/hdpc_pkg.sv",
    "rtl/hdpc_clock_gate.sv",
    "rtl/hdpc_coef_ram.sv",
    "rtl/hdpc_colsel.sv",
    "rtl/hdpc_core_if.sv",
    "rtl/hdpc_gf_inv.sv",
    "rtl/hdpc_gf_mul.sv",
    "rtl/hdpc_load_chain.sv",
    "rtl/hdpc_regport.sv",
    "rtl/hdpc_reset_sync.sv",
    "rtl/hdpc_sequencer.sv",
    "rtl/hdpc_slice.sv",
    "rtl/hdpc_slice_cmd.sv",
    "rtl/hdpc_slice_detect.sv",
    "rtl/hdpc_slice_lanes.sv",
    "rtl/hdpc_slice_load.sv",
    "rtl/hdpc_slice_unload.sv",
    "rtl/hdpc_sym_ram.sv",
    "rtl/hdpc_sync.sv",
    "rtl/hdpc_top.sv",
    "rtl/hdpc_unload_chain.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "clk_reg",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_reg_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "hdpc_tb",
    "files": [
      "tb/hdpc_tb_pkg.sv",
      "tb/hdpc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=cases",
      "+test=small +seed=1",
      "+test=small +seed=2",
      "+test=stalls",
      "+test=regport",
      "+test=resets",
      "+test=review",
      "+test=regreset",
      "+test=powerup"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/hdpc_model.py",
  "macros": [
    {
      "name": "hdpc_slice"
    },
    {
      "name": "fakeram7_64x256",
      "model": [
        "models/fakeram7_64x256.sv"
      ]
    },
    {
      "name": "fakeregfile_128x64",
      "model": [
        "models/fakeregfile_128x64.sv"
      ]
    }
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/hdpc_top/config.mk",
    "sdc": [
      "constraints/hdpc_top.func.sdc"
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
