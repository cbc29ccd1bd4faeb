{
  "top": "pchd",
  "files": [
    "rtl/pchd_icg.sv",
    "rtl/pchd_sync2.sv",
    "rtl/pchd_rst_sync.sv",
    "rtl/pchd_sram_2p.sv",
    "rtl/pchd_sram_1p.sv",
    "rtl/pchd_fe_if.sv",
    "rtl/pchd_pkt_rd.sv",
    "rtl/pchd_cfg.sv",
    "rtl/pchd_chan_est.sv",
    "rtl/pchd_bmu.sv",
    "rtl/pchd_sova.sv",
    "rtl/pchd_deint.sv",
    "rtl/pchd_vit.sv",
    "rtl/pchd_tb_fire.sv",
    "rtl/pchd_result.sv",
    "rtl/pchd_seq.sv",
    "rtl/pchd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.299, "target_ns": 7.299},
    {"port": "clk_fe", "period_ns": 38.461, "target_ns": 38.461}
  ],
  "reset": {"port": "core_rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "fe_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "pchd_tb",
    "files": ["tb/pchd_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=early_pass",
      "+test=final_fail",
      "+test=missing",
      "+test=tag_end",
      "+test=config",
      "+test=malformed",
      "+test=full_scale",
      "+test=backpressure",
      "+test=fe_reset",
      "+test=core_reset",
      "+test=idle"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/pchd_model.py",
  "macros": ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/settings.tcl", "sdc": ["constraints/pchd_func.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
