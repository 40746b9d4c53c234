{
  "top": "fred",
  "files": [
    "rtl/fred_pkg.sv",
    "rtl/fred_sync.sv",
    "rtl/fred_clock_gate.sv",
    "rtl/fred_sram_1r1w.sv",
    "rtl/fred_ingress.sv",
    "rtl/fred_xbar.sv",
    "rtl/fred_stage.sv",
    "rtl/fred_board.sv",
    "rtl/fred_release.sv",
    "rtl/fred_egress.sv",
    "rtl/fred_ticket.sv",
    "rtl/fred_regs.sv",
    "rtl/fred_bridge.sv",
    "rtl/fred_ahb.sv",
    "rtl/fred.sv"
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
      "rtl/fred_pkg.sv",
      "model/macros/fakeregfile_128x64.sv",
      "model/fred_ref_pkg.sv",
      "tb/fred_tb_pkg.sv",
      "tb/fred_tb_ahb_monitor.sv",
      "tb/fred_tb_core_monitor.sv",
      "tb/fred_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random",
      "+test=long_run",
      "+test=ticket_race",
      "+test=shared_slot",
      "+test=credits",
      "+test=registers",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=random +seed=2 +wide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fred_ref_pkg.sv",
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
