{
  "top": "irc",
  "files": [
    "rtl/irc_clock_mux.sv",
    "rtl/irc_clock_gate.sv",
    "rtl/irc_reset_sync.sv",
    "rtl/irc_sram.sv",
    "rtl/irc_vin.sv",
    "rtl/irc_lookahead.sv",
    "rtl/irc_bank.sv",
    "rtl/irc_corr.sv",
    "rtl/irc_writer.sv",
    "rtl/irc_sweep_weights.sv",
    "rtl/irc_reciprocal.sv",
    "rtl/irc_integ.sv",
    "rtl/irc_vout.sv",
    "rtl/irc_cfg.sv",
    "rtl/irc.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 8.47, "target_ns": 8.47},
    {"port": "cfg_clk", "period_ns": 16.94, "target_ns": 16.94},
    {"port": "scan_clk", "period_ns": 40.0, "target_ns": 40.0}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "cfg_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "irc_tb",
    "files": ["model/irc_model_pkg.sv", "tb/irc_tb_bus.sv", "tb/irc_tb_pkg.sv", "tb/irc_tb_engine.sv", "tb/irc_tb_runs.sv", "tb/irc_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 10,
    "plusargs": [
      "+test=workload",
      "+test=interval",
      "+test=banks",
      "+test=gating",
      "+test=stream",
      "+test=config",
      "+test=resets +seed=1 +start=core +verilator+rand+reset+2",
      "+test=resets +seed=2 +start=cfg +verilator+rand+reset+2",
      "+test=crossings +verilator+rand+reset+2",
      "+test=meets",
      "+test=random +seed=1",
      "+test=scan"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/irc_model_pkg.sv",
  "macros": ["RM_IHPSG13_1P_512x64_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/config.mk", "sdc": ["constraints/irc_func.sdc", "constraints/irc_shift.sdc"]},
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
