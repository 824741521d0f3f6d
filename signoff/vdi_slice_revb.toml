include = "signoff/vdi_slice.limits.toml"
design = "eco/revb/vdi_slice_revb.json"

# Rev B is the flow variant revb, made by the ECO on Rev A's finished database. Its RTL is
# the patched copy that make revb-rtl writes, and the reference netlist is that copy's own
# synthesis.
[vars]
results = "build/vdi_slice/results/asap7/vdi_slice/revb"
reva = "build/vdi_slice/results/asap7/vdi_slice/eco"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "$reva/6_final.odb"
keep = ["placement", "base_layers", "pins", "ports", "outline"]
reason = "Rev B of the second stepping may only connect cells that Rev A placed, spares among them, in metal"

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# The top's bench simulates the whole design around this partition, so the other
# partitions' memories need their models here too.
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vdi_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdi_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chain after global placement"

# REV B BENCH
[[extra_bench]]
top = "vdi_tb_revb"
files = ["build/revb/rtl/common/vdi_ram_256x64.sv", "build/revb/rtl/common/vdi_reset_sync.sv", "build/revb/rtl/common/vdi_sync.sv",
         "build/revb/rtl/frontend/*.sv", "build/revb/rtl/top/*.sv", "tb/vdi_tb_revb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=aging", "+test=late_event"]

# The aging run fails unless a hot spot delays the drain by exactly 0 to 6 cycles and a quiet
# drain takes Rev A's latency and one cycle, so no goal repeats it. Sign-off takes its bench
# figures from the design's own bench only, and a goal on the aging run's figure could not be
# measured (first whole run of Rev B's slice).

# PORT BUDGETS
# These follow from the floorplan: 250 ps for a registered output inside its partition and
# 300 ps for the wire across the band, which leaves 393 ps to the slice's input registers.
[[timing.port]]
name = ["inc_*", "drn_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.550]
output_ns = [0.0, 0.693]

[[timing.port]]
name = ["ret_*"]
modes = ["func"]
output_ns = [0.0, 0.693]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 3.0
