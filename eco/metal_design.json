{
  "top": "fred",
  "files": [
    "build/metal/src/rtl/fred_pkg.sv",
    "build/metal/src/rtl/fred_sync.sv",
    "build/metal/src/rtl/fred_clock_gate.sv",
    "build/metal/src/rtl/fred_sram_1r1w.sv",
    "build/metal/src/rtl/fred_ingress.sv",
    "build/metal/src/rtl/fred_xbar.sv",
    "build/metal/src/rtl/fred_stage.sv",
    "build/metal/src/rtl/fred_board.sv",
    "build/metal/src/rtl/fred_release.sv",
    "build/metal/src/rtl/fred_egress.sv",
    "build/metal/src/rtl/fred_ticket.sv",
    "build/metal/src/rtl/fred_regs.sv",
    "build/metal/src/rtl/fred_throttle.sv",
    "build/metal/src/rtl/fred_bridge.sv",
    "build/metal/src/rtl/fred_ahb.sv",
    "build/metal/src/rtl/fred.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "clk_fabric",
      "period_ns": 1.667,
      "target_ns": 1.667
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_fabric_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fred_tb",
    "files": [
      "build/metal/src/rtl/fred_pkg.sv",
      "build/metal/src/model/macros/fakeregfile_128x64.sv",
      "build/metal/src/model/fred_ref_pkg.sv",
      "build/metal/src/tb/fred_tb_pkg.sv",
      "build/metal/src/tb/fred_tb_ahb_monitor.sv",
      "build/metal/src/tb/fred_tb_core_monitor.sv",
      "build/metal/src/tb/fred_tb_throttle.sv",
      "build/metal/src/tb/fred_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=ticket_race",
      "+test=shared_slot",
      "+test=credit_flag",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=random +seed=2 +wide",
      "+test=throttle"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/metal/src/model/fred_ref_pkg.sv",
  "macros": [
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_quads_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
