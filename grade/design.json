{
  "top": "pifo",
  "files": [
    "build/eco1/src/rtl/sync_2ff.sv",
    "build/eco1/src/rtl/pifo_reset_sync.sv",
    "build/eco1/src/rtl/clock_gate.sv",
    "build/eco1/src/rtl/sram_sp_256x64.sv",
    "build/eco1/src/rtl/sram_1r1w_128x64.sv",
    "build/eco1/src/rtl/pifo_time.sv",
    "build/eco1/src/rtl/pifo_ingress.sv",
    "build/eco1/src/rtl/pifo_bitmap.sv",
    "build/eco1/src/rtl/pifo_bucket.sv",
    "build/eco1/src/rtl/pifo_config.sv",
    "build/eco1/src/rtl/pifo_front_bank.sv",
    "build/eco1/src/rtl/pifo_pick.sv",
    "build/eco1/src/rtl/pifo_grant.sv",
    "build/eco1/src/rtl/pifo_front.sv",
    "build/eco1/src/rtl/pifo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco1/src/tb/pifo_model.sv",
      "build/eco1/src/tb/pifo_tb.sv"
    ],
    "inc": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=latency+appends",
      "+test=grants+sparse",
      "+test=fill+banks",
      "+test=order+hot+quick",
      "+test=refill+burst+switch",
      "+test=config+parity",
      "+test=reset_core",
      "+test=reset_timer",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=aging+aging_busy",
      "+test=random +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/eco1/src/tb/pifo_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/1g/pifo_func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
