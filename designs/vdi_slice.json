{
  "top": "vdi_slice",
  "files": ["rtl/common/vdi_clock_gate.sv", "rtl/common/vdi_regfile_128x64.sv", "rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vdi_tb",
    "files": ["rtl/common/vdi_ram_256x64.sv", "rtl/common/vdi_reset_sync.sv", "rtl/common/vdi_sync.sv", "rtl/frontend/*.sv", "rtl/top/*.sv", "tb/vdi_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload", "+test=hotspot", "+test=window", "+test=scans", "+test=fence", "+test=map", "+test=core_reset", "+test=reg_reset", "+test=both_resets", "+test=reset_sweep", "+test=random +seed=1", "+test=quiet_lane"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdi_ref.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vdi_slice/config.mk", "sdc": ["constraints/vdi_slice_func.sdc"]},
  "goal": {"figure": "bench_lane_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
