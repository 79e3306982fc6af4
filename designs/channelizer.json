{
  "top": "channelizer",
  "files": ["rtl/common/*.sv", "rtl/fft/*.sv", "rtl/group/*.sv", "rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.5106, "target_ns": 8.5106},
    {"port": "s_axi_aclk", "period_ns": 17.0212, "target_ns": 17.0212},
    {"port": "dig_clk", "period_ns": 12.5, "target_ns": 12.5}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [
    {"port": "s_axi_aresetn", "active": "low", "sync": false},
    {"port": "dig_rst_n", "active": "low", "sync": false}
  ],
  "bench": {
    "top": "channelizer_tb",
    "files": ["tb/channelizer_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "plusargs": ["+test=random", "+test=tone", "+test=impulse", "+test=overflow", "+test=settings",
                 "+test=workload", "+test=drain", "+test=registers", "+test=reset_dig",
                 "+test=reset_core", "+test=reset_axi", "+test=reset_random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "model/channelizer_model.py",
  "macros": ["RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist",
             "RM_IHPSG13_1P_256x16_c2_bm_bist", "channel_group"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/channelizer/config.mk", "sdc": ["flow/constraints/channelizer.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
