{
  "top": "rse",
  "files": [
    "rtl/rse_pkg.sv",
    "rtl/rse.sv",
    "rtl/rse_apb.sv",
    "rtl/rse_bank.sv",
    "rtl/rse_bist.sv",
    "rtl/rse_checkpoint_store.sv",
    "rtl/rse_clock_gate.sv",
    "rtl/rse_engine.sv",
    "rtl/rse_fill_orders.sv",
    "rtl/rse_fill_output.sv",
    "rtl/rse_frontend.sv",
    "rtl/rse_l2_port.sv",
    "rtl/rse_read_crossbar.sv",
    "rtl/rse_regfile_32x46.sv",
    "rtl/rse_regfile_collar.sv",
    "rtl/rse_regs.sv",
    "rtl/rse_reset_sync.sv",
    "rtl/rse_spill_input.sv",
    "rtl/rse_spill_orders.sv",
    "rtl/rse_sram_256x34.sv",
    "rtl/rse_sram_collar.sv",
    "rtl/rse_store_control.sv",
    "rtl/rse_sync.sv",
    "rtl/rse_write_crossbar.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.176,
      "target_ns": 1.176
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rse_tb",
    "files": [
      "tb/rse_model.sv",
      "tb/rse_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=bist +sram_fault +regfile_fault",
      "+test=backpressure",
      "+test=registers",
      "+test=core_reset",
      "+test=apb_reset",
      "+test=parity",
      "+test=random +seed=1",
      "+test=random +seed=5",
      "+test=review",
      "+test=review2 +seed=4"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/rse_model.sv",
  "macros": [
    "fakeram7_256x34",
    "fakeregfile_32x46",
    "rse_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/rse/config.mk",
    "sdc": [
      "constraints/rse.sdc"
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
