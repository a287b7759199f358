{
  "top": "acc_top",
  "files": [
    "rtl/acc_pkg.sv",
    "rtl/acc_sync.sv",
    "rtl/acc_reset_sync.sv",
    "rtl/acc_clock_gate.sv",
    "rtl/acc_res_sram.sv",
    "rtl/acc_hdr_sram.sv",
    "rtl/acc_stage.sv",
    "rtl/acc_classify.sv",
    "rtl/acc_pack.sv",
    "rtl/acc_write.sv",
    "rtl/acc_read.sv",
    "rtl/acc_decode.sv",
    "rtl/acc_bank.sv",
    "rtl/acc_late_merge.sv",
    "rtl/acc_late_mux.sv",
    "rtl/acc_ingest.sv",
    "rtl/acc_alloc.sv",
    "rtl/acc_sched.sv",
    "rtl/acc_free_queue.sv",
    "rtl/acc_return.sv",
    "rtl/acc_regs.sv",
    "rtl/acc_apb_bridge.sv",
    "rtl/acc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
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
    "top": "acc_tb",
    "files": [
      "tb/acc_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=raw",
      "+test=order",
      "+test=full",
      "+test=ctrl",
      "+test=regs",
      "+test=reset_core",
      "+test=reset_apb",
      "+test=encode",
      "+test=errors",
      "+test=random +seed=2",
      "+test=random +seed=3"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/acc_model.py",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "acc_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/acc_top/config.mk",
    "sdc": [
      "flow/acc_top/func.sdc"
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
