{
  "top": "fse_top",
  "files": [
    "rtl/fse_pkg.sv",
    "rtl/fse_sram.sv",
    "rtl/fse_clock_gate.sv",
    "rtl/fse_sync.sv",
    "rtl/fse_reset_sync.sv",
    "rtl/fse_fifo.sv",
    "rtl/fse_size_bin.sv",
    "rtl/fse_gap_bin.sv",
    "rtl/fse_bank_update.sv",
    "rtl/fse_bank.sv",
    "rtl/fse_bank_steer.sv",
    "rtl/fse_drain.sv",
    "rtl/fse_slice_regs.sv",
    "rtl/fse_slice.sv",
    "rtl/fse_reset_ctrl.sv",
    "rtl/fse_cfg_front.sv",
    "rtl/fse_cfg_regs.sv",
    "rtl/fse_record_port.sv",
    "rtl/fse_slice_arbiter.sv",
    "rtl/fse_link_stage.sv",
    "rtl/fse_time_base.sv",
    "rtl/fse_sweep.sv",
    "rtl/fse_drain_buffer.sv",
    "rtl/fse_drain_merge.sv",
    "rtl/fse_vector_buffer.sv",
    "rtl/fse_axis_out.sv",
    "rtl/fse_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.74074,
      "target_ns": 0.74074
    },
    {
      "port": "cfg_clk",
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
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fse_tb",
    "files": [
      "model/fse_model.sv",
      "tb/fse_scoreboard.sv",
      "tb/fse_axis_sink.sv",
      "tb/fse_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=random_rate",
      "+test=same_flow",
      "+test=flush_traffic",
      "+test=time_base",
      "+test=drain_one_slice",
      "+test=long_flow",
      "+test=axis_backpressure",
      "+test=resets",
      "+test=reset_cfg_cycles",
      "+test=model_cases",
      "+test=registers"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/fse_model.sv",
  "macros": [
    "fakeram_256x128",
    "fse_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fse_top.vars.tcl",
    "sdc": [
      "constraints/fse_top.sdc"
    ]
  },
  "goal": {
    "figure": "bench_records_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
