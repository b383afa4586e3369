{
  "top": "psd_fit",
  "files": ["rtl/psd_fit.v", "rtl/fit_*.v", "rtl/sram_1p.v", "rtl/reset_sync.v", "rtl/clock_gate.v"],
  "inc": ["rtl"],
  "clocks": [
    {"port": "clk_core", "period_ns": 7.5, "target_ns": 7.5},
    {"port": "clk_fit",  "period_ns": 7.5, "target_ns": 7.5}
  ],
  "reset": {"port": "rst_core_n", "active": "low", "sync": false},
  "bench": {
    "top": "psd_tb",
    "files": ["rtl/psd_top.v", "rtl/top_*.v", "rtl/sram_2p_256x32.v", "rtl/clock_gate.v", "rtl/sync_bit.v", "tb/psd_tb.sv"],
    "inc": ["rtl", "tb"],
    "data": ["tests/cases"],
    "timescale": "1ns/1ps",
    "instance": "dut.u_fit0",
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
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_64x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/psd_fit/config.mk", "sdc": ["constraints/psd_fit.sdc"]},
  "goal": {"figure": null, "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
