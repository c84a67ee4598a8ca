{
  "top": "pifo",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/pifo_reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x64.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/pifo_time.sv",
    "rtl/pifo_ingress.sv",
    "rtl/pifo_bitmap.sv",
    "rtl/pifo_bucket.sv",
    "rtl/pifo_config.sv",
    "rtl/pifo_front_bank.sv",
    "rtl/pifo_pick.sv",
    "rtl/pifo_grant.sv",
    "rtl/pifo_front.sv",
    "rtl/pifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1198,
      "target_ns": 1.1198
    },
    {
      "port": "tclk",
      "period_ns": 3.2,
      "target_ns": 3.2
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pifo_tb",
    "files": [
      "tb/pifo_model.sv",
      "tb/pifo_tb.sv"
    ],
    "inc": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=grants+sparse",
      "+test=fill+banks",
      "+test=order+hot",
      "+test=refill+burst",
      "+test=config+parity",
      "+test=reset_core",
      "+test=reset_timer",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=aging+aging_busy",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/pifo_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/1.0/pifo_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
