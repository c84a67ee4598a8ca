{
  "top": "pifo",
  "files": [
    "build/fix/src/rtl/sync_2ff.sv",
    "build/fix/src/rtl/pifo_reset_sync.sv",
    "build/fix/src/rtl/clock_gate.sv",
    "build/fix/src/rtl/sram_sp_256x64.sv",
    "build/fix/src/rtl/sram_1r1w_128x64.sv",
    "build/fix/src/rtl/pifo_time.sv",
    "build/fix/src/rtl/pifo_ingress.sv",
    "build/fix/src/rtl/pifo_bitmap.sv",
    "build/fix/src/rtl/pifo_bucket.sv",
    "build/fix/src/rtl/pifo_config.sv",
    "build/fix/src/rtl/pifo_front_bank.sv",
    "build/fix/src/rtl/pifo_pick.sv",
    "build/fix/src/rtl/pifo_grant.sv",
    "build/fix/src/rtl/pifo_window.sv",
    "build/fix/src/rtl/pifo_front.sv",
    "build/fix/src/rtl/pifo.sv"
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
      "build/fix/src/tb/pifo_model.sv",
      "build/fix/src/tb/pifo_tb.sv"
    ],
    "inc": [],
    "seconds": 4,
    "plusargs": [
      "+test=workload",
      "+test=latency+appends+evictions+give_way+tie+grant_insert+evict_race+walk_enqueue",
      "+test=grants+sparse",
      "+test=fill+banks+mark_pair+mark_tail+mark_switch",
      "+test=order+hot+quick+pass+pass_busy+evict_tie+give_way_lower+pass_same+pass_below_stop",
      "+test=refill+burst+switch+pairs+relist+reach",
      "+test=config+parity+move_timer",
      "+test=reset_core",
      "+test=reset_timer",
      "+test=reset_both +verilator+rand+reset+2",
      "+test=aging+aging_busy",
      "+test=random+capacity+walk +seed=1"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "build/fix/src/tb/pifo_model.sv",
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
