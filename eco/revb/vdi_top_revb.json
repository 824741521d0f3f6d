{
  "top": "vdi_top",
  "files": ["build/revb/rtl/common/*.sv", "build/revb/rtl/slice/*.sv", "build/revb/rtl/frontend/*.sv", "build/revb/rtl/top/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943},
    {"port": "reg_clk", "period_ns": 10.0, "target_ns": 10.0}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": false},
  "more_resets": [{"port": "reg_rst_n", "active": "low", "sync": false}],
  "bench": {
    "top": "vdi_tb",
    "files": ["tb/vdi_tb.sv"],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": ["+test=workload +revb", "+test=hotspot +revb", "+test=window +revb", "+test=scans +revb", "+test=fence +revb", "+test=map +revb",
                 "+test=core_reset +revb", "+test=reg_reset +revb", "+test=both_resets +revb", "+test=reset_sweep +revb", "+test=random +seed=1 +revb",
                 "+test=quiet_lane +revb"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdi_ref.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "vdi_slice", "vdi_frontend"],
  "platform": "asap7",
  "flow": {"config": "flow/vdi_top/config.mk", "sdc": ["constraints/vdi_top_func.sdc"]},
  "goal": {"figure": "bench_lane_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
