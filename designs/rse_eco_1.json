{
  "top": "rse",
  "files": [
    "build/flow/rse_eco_1/src/rtl/rse_pkg.sv",
    "build/flow/rse_eco_1/src/rtl/rse.sv",
    "build/flow/rse_eco_1/src/rtl/rse_apb.sv",
    "build/flow/rse_eco_1/src/rtl/rse_bank.sv",
    "build/flow/rse_eco_1/src/rtl/rse_bist.sv",
    "build/flow/rse_eco_1/src/rtl/rse_checkpoint_store.sv",
    "build/flow/rse_eco_1/src/rtl/rse_clock_gate.sv",
    "build/flow/rse_eco_1/src/rtl/rse_engine.sv",
    "build/flow/rse_eco_1/src/rtl/rse_fill_orders.sv",
    "build/flow/rse_eco_1/src/rtl/rse_fill_output.sv",
    "build/flow/rse_eco_1/src/rtl/rse_frontend.sv",
    "build/flow/rse_eco_1/src/rtl/rse_l2_port.sv",
    "build/flow/rse_eco_1/src/rtl/rse_read_crossbar.sv",
    "build/flow/rse_eco_1/src/rtl/rse_regfile_32x46.sv",
    "build/flow/rse_eco_1/src/rtl/rse_regfile_collar.sv",
    "build/flow/rse_eco_1/src/rtl/rse_regs.sv",
    "build/flow/rse_eco_1/src/rtl/rse_reset_sync.sv",
    "build/flow/rse_eco_1/src/rtl/rse_spill_input.sv",
    "build/flow/rse_eco_1/src/rtl/rse_spill_orders.sv",
    "build/flow/rse_eco_1/src/rtl/rse_sram_256x34.sv",
    "build/flow/rse_eco_1/src/rtl/rse_sram_collar.sv",
    "build/flow/rse_eco_1/src/rtl/rse_store_control.sv",
    "build/flow/rse_eco_1/src/rtl/rse_sync.sv",
    "build/flow/rse_eco_1/src/rtl/rse_write_crossbar.sv"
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
      "build/flow/rse_eco_1/src/tb/rse_model.sv",
      "build/flow/rse_eco_1/src/tb/rse_tb.sv"
    ],
    "inc": [
      "build/flow/rse_eco_1/src/tb",
      "build/flow/rse_eco_1/src"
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
  "model": "build/flow/rse_eco_1/src/tb/rse_model.sv",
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
