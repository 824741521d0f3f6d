{
  "top": "vdi_top",
  "files": ["rtl/common/*.sv", "rtl/slice/*.sv", "rtl/frontend/*.sv", "rtl/top/*.sv"],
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
    "plusargs": ["+test=workload", "+test=hotspot", "+test=window", "+test=scans", "+test=fence", "+test=map",
                 "+test=core_reset", "+test=reg_reset", "+test=both_resets", "+test=reset_sweep", "+test=random +seed=1",
                 "+test=quiet_lane"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdi_ref.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64", "vdi_slice", "vdi_frontend"],
  "platform": "asap7",
  "flow": {"config": "flow/vdi_top/config.mk", "sdc": ["constraints/vdi_top_func.sdc"]},
  "goal": {"figure": "bench_lane_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
