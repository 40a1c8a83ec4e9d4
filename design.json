{
  "top": "td_rake",
  "files": [
    "rtl/rake_clock_gate.sv",
    "rtl/rake_reset_sync.sv",
    "rtl/rake_delay.sv",
    "rtl/rake_deskew_ram.sv",
    "rtl/rake_code.sv",
    "rtl/rake_finger.sv",
    "rtl/rake_filter.sv",
    "rtl/rake_combiner.sv",
    "rtl/rake_mrc.sv",
    "rtl/rake_outq.sv",
    "rtl/rake_axi.sv",
    "rtl/rake_regs.sv",
    "rtl/td_rake.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 7.142, "target_ns": 7.142},
    {"port": "axi_clk", "period_ns": 14.284, "target_ns": 14.284}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "axi_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "tb_td_rake",
    "files": [
      "tb/tb_td_rake_pkg.sv",
      "tb/tb_symbol_scoreboard.sv",
      "tb/tb_port_checks.sv",
      "tb/tb_td_rake.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=partial",
      "+test=idle",
      "+test=otd_lengths",
      "+test=reassign",
      "+test=backpressure",
      "+test=saturation",
      "+test=collide +cases=tests/cases/continued",
      "+test=offset_landing +cases=tests/cases/continued",
      "+test=resets",
      "+test=axi"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/rake_model.py",
  "macros": ["RM_IHPSG13_1P_256x48_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": ["constraints/td_rake_func.sdc"]
  },
  "goal": {"figure": "bench_latency_cycles", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
