{
  "top": "vdi_slice",
  "files": ["build/revb/rtl/common/vdi_clock_gate.sv", "build/revb/rtl/common/vdi_regfile_128x64.sv", "build/revb/rtl/slice/*.sv"],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 0.943, "target_ns": 0.943}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "vdi_tb",
    "files": ["build/revb/rtl/common/vdi_ram_256x64.sv", "build/revb/rtl/common/vdi_reset_sync.sv", "build/revb/rtl/common/vdi_sync.sv", "build/revb/rtl/frontend/*.sv", "build/revb/rtl/top/*.sv", "tb/vdi_tb.sv"],
    "inc": [],
    "data": [],
    "seconds": 40,
    "instance": "dut.u_slice0",
    "plusargs": ["+test=workload +revb", "+test=hotspot +revb", "+test=window +revb", "+test=scans +revb", "+test=fence +revb", "+test=map +revb", "+test=core_reset +revb", "+test=reg_reset +revb", "+test=both_resets +revb", "+test=reset_sweep +revb", "+test=random +seed=1 +revb", "+test=quiet_lane +revb"]
  },
  "spec": "doc/specification.rst",
  "model": "model/vdi_ref.py",
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": {"config": "flow/vdi_slice/config.mk", "sdc": ["constraints/vdi_slice_func.sdc"]},
  "goal": {"figure": "bench_lane_words_per_cycle", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
