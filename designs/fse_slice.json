{
  "top": "fse_slice",
  "files": [
    "rtl/fse_pkg.sv",
    "rtl/fse_sram.sv",
    "rtl/fse_clock_gate.sv",
    "rtl/fse_fifo.sv",
    "rtl/fse_size_bin.sv",
    "rtl/fse_gap_bin.sv",
    "rtl/fse_bank_update.sv",
    "rtl/fse_bank.sv",
    "rtl/fse_bank_steer.sv",
    "rtl/fse_drain.sv",
    "rtl/fse_slice_regs.sv",
    "rtl/fse_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.74074, "target_ns": 0.74074}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "fse_slice_tb",
    "files": [
      "model/fse_model.sv",
      "tb/fse_scoreboard.sv",
      "tb/fse_slice_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 20,
    "plusargs": [
      "+test=workload",
      "+test=pipeline",
      "+test=model_cases"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fse_model.sv",
  "macros": ["fakeram_256x128"],
  "platform": "asap7",
  "flow": {"config": "flow/fse_slice.vars.tcl", "sdc": ["constraints/fse_slice.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
