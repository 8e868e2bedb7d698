{
  "top": "duitama_agc",
  "files": [
    "rtl/agc_tables_pkg.sv",
    "rtl/agc_acc_mem.sv",
    "rtl/agc_clip_relay.sv",
    "rtl/agc_clock_gate.sv",
    "rtl/agc_coef_bank.sv",
    "rtl/agc_decision.sv",
    "rtl/agc_delay_ctrl.sv",
    "rtl/agc_dl_mem.sv",
    "rtl/agc_fft16.sv",
    "rtl/agc_filter_lane.sv",
    "rtl/agc_gain_ctrl.sv",
    "rtl/agc_input_band.sv",
    "rtl/agc_log2.sv",
    "rtl/agc_log_mem.sv",
    "rtl/agc_power_acc.sv",
    "rtl/agc_regfile.sv",
    "rtl/agc_reset_sync.sv",
    "rtl/agc_ring_node.sv",
    "rtl/agc_rotator.sv",
    "rtl/agc_round_sat.sv",
    "rtl/agc_status.sv",
    "rtl/agc_sync2.sv",
    "rtl/agc_tracker.sv",
    "rtl/duitama_agc.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_ring",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ring_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "duitama_agc_tb",
    "files": [
      "rtl/models/fakeregfile_64x64.v",
      "rtl/models/fakeregfile_32x46.v",
      "rtl/models/fakeram7_256x32.v",
      "tb/cells/ICGx2_ASAP7_75t_L.sv",
      "tb/duitama_agc_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=clip",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=registers",
      "+test=coef",
      "+test=backpressure",
      "+test=overrun",
      "+test=windows",
      "+test=tones",
      "+test=settle",
      "+test=commit_reset"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/agc_model.py",
  "macros": [
    "fakeregfile_64x64",
    "fakeregfile_32x46",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
