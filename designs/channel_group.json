{
  "top": "channel_group",
  "files": ["rtl/common/*.sv", "rtl/fft/*.sv", "rtl/group/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 8.5106, "target_ns": 8.5106}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "bench": {
    "top": "channelizer_tb",
    "files": ["rtl/top/*.sv", "tb/channelizer_tb.sv"],
    "inc": [],
    "data": ["tests/cases"],
    "seconds": 10,
    "timescale": "1ns/1ps",
    "instance": "dut.u_group0",
    "plusargs": ["+test=random", "+test=tone", "+test=impulse", "+test=overflow", "+test=settings",
                 "+test=workload", "+test=drain", "+test=registers", "+test=reset_dig",
                 "+test=reset_core", "+test=reset_axi", "+test=reset_random +seed=3"]
  },
  "spec": "doc/interface.rst",
  "model": "model/channelizer_model.py",
  "macros": ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_1P_256x16_c2_bm_bist",
             "RM_IHPSG13_2P_512x32_c2_bm_bist"],
  "platform": "ihp-sg13g2",
  "flow": {"config": "flow/channel_group/config.mk", "sdc": ["flow/constraints/channel_group.sdc"]},
  "goal": {"figure": "cells", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
