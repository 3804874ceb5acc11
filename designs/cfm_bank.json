{
  "top": "cfm_bank",
  "files": [
    "rtl/cfm_pkg.sv",
    "rtl/cfm_clock_gate.sv",
    "rtl/cfm_sram_256x128.sv",
    "rtl/cfm_sram_256x64.sv",
    "rtl/cfm_bank_queue.sv",
    "rtl/cfm_bank_issue.sv",
    "rtl/cfm_rmw.sv",
    "rtl/cfm_sweeper.sv",
    "rtl/cfm_bank.sv"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "cfm_tb",
    "files": [
      "rtl/cfm_reset_sync.sv",
      "rtl/cfm_ma_table.sv",
      "rtl/cfm_lane_front.sv",
      "rtl/cfm_scheduler.sv",
      "rtl/cfm_request_fanout.sv",
      "rtl/cfm_response_crossbar.sv",
      "rtl/cfm_axi_regs.sv",
      "rtl/cfm_indirect.sv",
      "rtl/cfm_defect_irq.sv",
      "rtl/cfm_top.sv",
      "models/fakeram_256x128.v",
      "models/fakeram_256x64.v",
      "tb/cfm_tb_pkg.sv",
      "tb/cfm_bank_tb.sv",
      "tb/cfm_tb.sv"
    ],
    "inc": [
      "rtl",
      "tb"
    ],
    "data": [],
    "seconds": 12,
    "instance": "dut.u_bank_0",
    "plusargs": [
      "+test=workload",
      "+test=hot_bank",
      "+test=latency",
      "+test=hits",
      "+test=indirect",
      "+test=resets +verilator+rand+reset+2",
      "+test=handover",
      "+test=review",
      "+test=endpoints",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=bank"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/cfm_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/cfm_bank/config.mk",
    "sdc": [
      "constraints/cfm_bank_func.sdc"
    ]
  },
  "goal": {
    "figure": "hot_bank_desc_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
