{
  "top": "dasyure_eq",
  "files": [
    "rtl/dasyure_pkg.sv",
    "rtl/clock_gate.sv",
    "rtl/sync_2ff.sv",
    "rtl/reset_sync.sv",
    "rtl/window_ram.sv",
    "rtl/p_ram.sv",
    "rtl/multiply.sv",
    "rtl/intake.sv",
    "rtl/lane.sv",
    "rtl/reduce.sv",
    "rtl/row_norm.sv",
    "rtl/gain.sv",
    "rtl/update_ctrl.sv",
    "rtl/rls_engine.sv",
    "rtl/filter.sv",
    "rtl/burst_ctrl.sv",
    "rtl/reg_port.sv",
    "rtl/regs.sv",
    "rtl/dasyure_eq.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "clk_reg",
      "period_ns": 5.0,
      "target_ns": 5.0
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
    "top": "dasyure_eq_tb",
    "files": [
      "model/dasyure_model_pkg.sv",
      "tb/models/fakeram_256x64.sv",
      "tb/models/fakeram7_64x256.sv",
      "tb/dasyure_eq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=quarter",
      "+test=idle",
      "+test=backpressure",
      "+test=reset_compute",
      "+test=reset_reg",
      "+test=config",
      "+test=handshake",
      "+test=contexts",
      "+test=carry",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/dasyure_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/dasyure_eq.sdc"
    ]
  },
  "goal": {
    "figure": "burst_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
