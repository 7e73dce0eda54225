{
  "top": "timer_wheel",
  "files": [
    "build/r16/src/rtl/tw_pkg.sv",
    "build/r16/src/rtl/tw_sync2.sv",
    "build/r16/src/rtl/tw_reset_sync.sv",
    "build/r16/src/rtl/tw_clock_gate.sv",
    "build/r16/src/rtl/tw_sram_2048x39.sv",
    "build/r16/src/rtl/tw_sram_256x32.sv",
    "build/r16/src/rtl/tw_timebase.sv",
    "build/r16/src/rtl/tw_ingress.sv",
    "build/r16/src/rtl/tw_busy.sv",
    "build/r16/src/rtl/tw_bitmap.sv",
    "build/r16/src/rtl/tw_bucket_lock.sv",
    "build/r16/src/rtl/tw_bank_arbiter.sv",
    "build/r16/src/rtl/tw_inserter.sv",
    "build/r16/src/rtl/tw_cmd_unit.sv",
    "build/r16/src/rtl/tw_walker.sv",
    "build/r16/src/rtl/tw_cascade.sv",
    "build/r16/src/rtl/tw_expire.sv",
    "build/r16/src/rtl/tw_event_stage.sv",
    "build/r16/src/rtl/tw_axi_slave.sv",
    "build/r16/src/rtl/tw_regfile.sv",
    "build/r16/src/rtl/timer_wheel.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.111,
      "target_ns": 1.111
    },
    {
      "port": "axi_clk",
      "period_ns": 2.222,
      "target_ns": 2.222
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tw_tb",
    "files": [
      "build/r16/src/tb/tw_model.sv",
      "build/r16/src/tb/tw_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=r1,wrap_arm",
      "+test=r2",
      "+test=r3",
      "+test=stale_read,r4,r6",
      "+test=r5,command_wait",
      "+test=r7,cascade_share,write_order",
      "+test=resets,axi_abandon,axi_turns",
      "+test=edges,parity_count",
      "+test=review2",
      "+test=random +seed=1",
      "+test=now_guard"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/r16/src/tb/tw_model.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/g900/func.sdc",
      "constraints/g900/shift.sdc"
    ]
  },
  "goal": {
    "figure": "bench_moved_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
