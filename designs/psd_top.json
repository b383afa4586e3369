{
  "top": "psd_top",
  "files": ["rtl/*.v"],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5,  "target_ns": 7.5},
    {"port": "clk_link", "period_ns": 25.0, "target_ns": 25.0},
    {"port": "clk_apb",  "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "rst_link_n", "active": "low", "sync": false},
    {"port": "rst_apb_n",  "active": "low", "sync": false}
  ],
  "bench": {
    "top": "psd_tb",
    "files": ["tb/psd_tb.sv"],
    "inc": ["tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=pileup",
      "+test=queue",
      "+test=backpressure",
      "+test=apb",
      "+test=reset_core",
      "+test=reset_link",
      "+test=reset_apb",
      "+test=reset_all",
      "+test=timebase",
      "+test=wide"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/fit.py",
  "macros": [
    "psd_fit",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/psd_top/config.mk", "sdc": ["constraints/psd_top.sdc"]},
  "goal": {"figure": "fit_cycles_at_two_lanes", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
