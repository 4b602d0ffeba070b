{
  "top": "crabeater_mud",
  "files": [
    "rtl/crabeater_pkg.sv",
    "rtl/estimator_pkg.sv",
    "rtl/reset_sync.sv",
    "rtl/sync_bit.sv",
    "rtl/apb_bridge.sv",
    "rtl/clock_gate.sv",
    "rtl/regs.sv",
    "rtl/smp_writer.sv",
    "rtl/half_manager.sv",
    "rtl/sample_port.sv",
    "rtl/sram_256x32.sv",
    "rtl/burst_control.sv",
    "rtl/correlator.sv",
    "rtl/sorter.sv",
    "rtl/operand_fetch.sv",
    "rtl/residual.sv",
    "rtl/square_bank.sv",
    "rtl/selector.sv",
    "rtl/cand_port.sv",
    "rtl/sram_256x64.sv",
    "rtl/front_end.sv",
    "rtl/trunc_mult.sv",
    "rtl/carry_save_tree.sv",
    "rtl/estimator_lane.sv",
    "rtl/estimator_tap.sv",
    "rtl/estimator.sv",
    "rtl/tap_register.sv",
    "rtl/branch_unit.sv",
    "rtl/acs_unit.sv",
    "rtl/trellis.sv",
    "rtl/traceback.sv",
    "rtl/back_end.sv",
    "rtl/crabeater_mud.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 7.299,
      "target_ns": 7.299
    },
    {
      "port": "clk_apb",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_apb_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "crabeater_mud_tb",
    "files": [
      "tb/apb_checker.sv",
      "tb/stream_checker.sv",
      "tb/crabeater_mud_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=extremes",
      "+test=levels",
      "+test=review",
      "+test=backpressure",
      "+test=overflow +verilator+rand+reset+2 +verilator+seed+3",
      "+test=framing",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=gram_contention",
      "+test=registers"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/crabeater_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/crabeater_mud_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
