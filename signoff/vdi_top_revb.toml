include = "signoff/vdi_top.limits.toml"
design = "eco/revb/vdi_top_revb.json"
patience = 3

# Rev B is the flow variant revb, made by the ECO on Rev A's finished database, and it holds
# Rev B's slice. The front end is Rev A's.
[vars]
results = "build/vdi_top/results/asap7/vdi_top/revb"
reva = "build/vdi_top/results/asap7/vdi_top/eco"
layout = "6_final"
slice_views = "build/vdi_slice/abstract_revb"
frontend_views = "build/vdi_frontend/abstract"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$layout.odb"
gds = "$results/6_final.gds"

# METAL-ONLY CHANGE
[frozen]
start = "$reva/6_final.odb"
keep = ["placement", "base_layers", "pins", "ports", "outline"]
reason = "Rev B of the second stepping may only connect cells that Rev A placed, spares among them, in metal"

# PARTITIONS
[[macro]]
name = "vdi_slice"
lef = "$slice_views/vdi_slice.lef"
gds = "build/vdi_slice/results/asap7/vdi_slice/revb/6_final.gds"
lib = { slow = "$slice_views/vdi_slice_slow.lib", typical = "$slice_views/vdi_slice_typ.lib", fast = "$slice_views/vdi_slice_fast.lib" }

[[macro]]
name = "vdi_frontend"
lef = "$frontend_views/vdi_frontend.lef"
gds = "build/vdi_frontend/results/asap7/vdi_frontend/eco/6_final.gds"
lib = { slow = "$frontend_views/vdi_frontend_slow.lib", typical = "$frontend_views/vdi_frontend_typ.lib", fast = "$frontend_views/vdi_frontend_fast.lib" }

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/vdi_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdi_top_shift.sdc"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_regs.ack_level"]
reason = "the register port's request enters clk and its acknowledge enters reg_clk through two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.write", "u_reg_port.addr", "u_reg_port.write_data"]
reason = "the host holds direction, address and write data from the request until the acknowledge, so they are stable once the synchronized request is seen in clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_data"]
reason = "the core holds the read data while its acknowledge is high, and reg_clk loads it on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset pin is asynchronous and is synchronized into clk before any other use"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
modes = ["func"]
reason = "the register-port reset pin is asynchronous and is synchronized into reg_clk and, for the core-side handshake, into clk"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop to a scan flop and stitches the chains after global placement"

# REV B BENCH
[[extra_bench]]
top = "vdi_tb_revb"
files = ["tb/vdi_tb_revb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=aging", "+test=late_event"]

# The aging run fails unless a hot spot delays the drain by exactly 0 to 6 cycles and a quiet
# drain takes Rev A's latency and one cycle, so no goal repeats it. Sign-off takes its bench
# figures from the design's own bench only, and a goal on the aging run's figure could not be
# measured (first whole run of Rev B's slice).

# BUMPS: written by flow/vdi_top/bumps.tcl from the floorplan outline (make top-bumps).
[power]
# VDD: 32 bumps
sources.VDD = [
  ["M9", 12.000, 14.000], ["M9", 12.000, 17.000], ["M9", 12.000, 20.000], ["M9", 12.000, 23.000], ["M9", 12.000, 26.000],
  ["M9", 20.000, 14.000], ["M9", 20.000, 17.000], ["M9", 20.000, 20.000], ["M9", 20.000, 23.000], ["M9", 20.000, 26.000],
  ["M9", 28.000, 14.000], ["M9", 28.000, 17.000], ["M9", 28.000, 20.000], ["M9", 28.000, 23.000], ["M9", 28.000, 26.000],
  ["M9", 12.000, 54.000], ["M9", 12.000, 57.000], ["M9", 12.000, 60.000], ["M9", 12.000, 63.000], ["M9", 12.000, 66.000],
  ["M9", 20.000, 54.000], ["M9", 20.000, 57.000], ["M9", 20.000, 60.000], ["M9", 20.000, 63.000], ["M9", 20.000, 66.000],
  ["M9", 28.000, 54.000], ["M9", 28.000, 57.000], ["M9", 28.000, 60.000], ["M9", 28.000, 63.000], ["M9", 28.000, 66.000],
  ["M9", 12.000, 94.000], ["M9", 12.000, 97.000], ["M9", 12.000, 100.000], ["M9", 12.000, 103.000], ["M9", 12.000, 106.000],
  ["M9", 20.000, 94.000], ["M9", 20.000, 97.000], ["M9", 20.000, 100.000], ["M9", 20.000, 103.000], ["M9", 20.000, 106.000],
  ["M9", 28.000, 94.000], ["M9", 28.000, 97.000], ["M9", 28.000, 100.000], ["M9", 28.000, 103.000], ["M9", 28.000, 106.000],
  ["M9", 12.000, 134.000], ["M9", 12.000, 137.000], ["M9", 12.000, 140.000], ["M9", 12.000, 143.000], ["M9", 12.000, 146.000],
  ["M9", 20.000, 134.000], ["M9", 20.000, 137.000], ["M9", 20.000, 140.000], ["M9", 20.000, 143.000], ["M9", 20.000, 146.000],
  ["M9", 28.000, 134.000], ["M9", 28.000, 137.000], ["M9", 28.000, 140.000], ["M9", 28.000, 143.000], ["M9", 28.000, 146.000],
  ["M9", 12.000, 174.000], ["M9", 12.000, 177.000], ["M9", 12.000, 180.000], ["M9", 12.000, 183.000], ["M9", 12.000, 186.000],
  ["M9", 20.000, 174.000], ["M9", 20.000, 177.000], ["M9", 20.000, 180.000], ["M9", 20.000, 183.000], ["M9", 20.000, 186.000],
  ["M9", 28.000, 174.000], ["M9", 28.000, 177.000], ["M9", 28.000, 180.000], ["M9", 28.000, 183.000], ["M9", 28.000, 186.000],
  ["M9", 12.000, 214.000], ["M9", 12.000, 217.000], ["M9", 12.000, 220.000], ["M9", 12.000, 223.000], ["M9", 12.000, 226.000],
  ["M9", 20.000, 214.000], ["M9", 20.000, 217.000], ["M9", 20.000, 220.000], ["M9", 20.000, 223.000], ["M9", 20.000, 226.000],
  ["M9", 28.000, 214.000], ["M9", 28.000, 217.000], ["M9", 28.000, 220.000], ["M9", 28.000, 223.000], ["M9", 28.000, 226.000],
  ["M9", 52.000, 14.000], ["M9", 52.000, 17.000], ["M9", 52.000, 20.000], ["M9", 52.000, 23.000], ["M9", 52.000, 26.000],
  ["M9", 60.000, 14.000], ["M9", 60.000, 17.000], ["M9", 60.000, 20.000], ["M9", 60.000, 23.000], ["M9", 60.000, 26.000],
  ["M9", 68.000, 14.000], ["M9", 68.000, 17.000], ["M9", 68.000, 20.000], ["M9", 68.000, 23.000], ["M9", 68.000, 26.000],
  ["M9", 52.000, 54.000], ["M9", 52.000, 57.000], ["M9", 52.000, 60.000], ["M9", 52.000, 63.000], ["M9", 52.000, 66.000],
  ["M9", 60.000, 54.000], ["M9", 60.000, 57.000], ["M9", 60.000, 60.000], ["M9", 60.000, 63.000], ["M9", 60.000, 66.000],
  ["M9", 68.000, 54.000], ["M9", 68.000, 57.000], ["M9", 68.000, 60.000], ["M9", 68.000, 63.000], ["M9", 68.000, 66.000],
  ["M9", 52.000, 174.000], ["M9", 52.000, 177.000], ["M9", 52.000, 180.000], ["M9", 52.000, 183.000], ["M9", 52.000, 186.000],
  ["M9", 60.000, 174.000], ["M9", 60.000, 177.000], ["M9", 60.000, 180.000], ["M9", 60.000, 183.000], ["M9", 60.000, 186.000],
  ["M9", 68.000, 174.000], ["M9", 68.000, 177.000], ["M9", 68.000, 180.000], ["M9", 68.000, 183.000], ["M9", 68.000, 186.000],
  ["M9", 52.000, 214.000], ["M9", 52.000, 217.000], ["M9", 52.000, 220.000], ["M9", 52.000, 223.000], ["M9", 52.000, 226.000],
  ["M9", 60.000, 214.000], ["M9", 60.000, 217.000], ["M9", 60.000, 220.000], ["M9", 60.000, 223.000], ["M9", 60.000, 226.000],
  ["M9", 68.000, 214.000], ["M9", 68.000, 217.000], ["M9", 68.000, 220.000], ["M9", 68.000, 223.000], ["M9", 68.000, 226.000],
  ["M9", 92.000, 14.000], ["M9", 92.000, 17.000], ["M9", 92.000, 20.000], ["M9", 92.000, 23.000], ["M9", 92.000, 26.000],
  ["M9", 100.000, 14.000], ["M9", 100.000, 17.000], ["M9", 100.000, 20.000], ["M9", 100.000, 23.000], ["M9", 100.000, 26.000],
  ["M9", 108.000, 14.000], ["M9", 108.000, 17.000], ["M9", 108.000, 20.000], ["M9", 108.000, 23.000], ["M9", 108.000, 26.000],
  ["M9", 92.000, 54.000], ["M9", 92.000, 57.000], ["M9", 92.000, 60.000], ["M9", 92.000, 63.000], ["M9", 92.000, 66.000],
  ["M9", 100.000, 54.000], ["M9", 100.000, 57.000], ["M9", 100.000, 60.000], ["M9", 100.000, 63.000], ["M9", 100.000, 66.000],
  ["M9", 108.000, 54.000], ["M9", 108.000, 57.000], ["M9", 108.000, 60.000], ["M9", 108.000, 63.000], ["M9", 108.000, 66.000],
  ["M9", 92.000, 174.000], ["M9", 92.000, 177.000], ["M9", 92.000, 180.000], ["M9", 92.000, 183.000], ["M9", 92.000, 186.000],
  ["M9", 100.000, 174.000], ["M9", 100.000, 177.000], ["M9", 100.000, 180.000], ["M9", 100.000, 183.000], ["M9", 100.000, 186.000],
  ["M9", 108.000, 174.000], ["M9", 108.000, 177.000], ["M9", 108.000, 180.000], ["M9", 108.000, 183.000], ["M9", 108.000, 186.000],
  ["M9", 92.000, 214.000], ["M9", 92.000, 217.000], ["M9", 92.000, 220.000], ["M9", 92.000, 223.000], ["M9", 92.000, 226.000],
  ["M9", 100.000, 214.000], ["M9", 100.000, 217.000], ["M9", 100.000, 220.000], ["M9", 100.000, 223.000], ["M9", 100.000, 226.000],
  ["M9", 108.000, 214.000], ["M9", 108.000, 217.000], ["M9", 108.000, 220.000], ["M9", 108.000, 223.000], ["M9", 108.000, 226.000],
  ["M9", 132.000, 14.000], ["M9", 132.000, 17.000], ["M9", 132.000, 20.000], ["M9", 132.000, 23.000], ["M9", 132.000, 26.000],
  ["M9", 140.000, 14.000], ["M9", 140.000, 17.000], ["M9", 140.000, 20.000], ["M9", 140.000, 23.000], ["M9", 140.000, 26.000],
  ["M9", 148.000, 14.000], ["M9", 148.000, 17.000], ["M9", 148.000, 20.000], ["M9", 148.000, 23.000], ["M9", 148.000, 26.000],
  ["M9", 132.000, 54.000], ["M9", 132.000, 57.000], ["M9", 132.000, 60.000], ["M9", 132.000, 63.000], ["M9", 132.000, 66.000],
  ["M9", 140.000, 54.000], ["M9", 140.000, 57.000], ["M9", 140.000, 60.000], ["M9", 140.000, 63.000], ["M9", 140.000, 66.000],
  ["M9", 148.000, 54.000], ["M9", 148.000, 57.000], ["M9", 148.000, 60.000], ["M9", 148.000, 63.000], ["M9", 148.000, 66.000],
  ["M9", 132.000, 94.000], ["M9", 132.000, 97.000], ["M9", 132.000, 100.000], ["M9", 132.000, 103.000], ["M9", 132.000, 106.000],
  ["M9", 140.000, 94.000], ["M9", 140.000, 97.000], ["M9", 140.000, 100.000], ["M9", 140.000, 103.000], ["M9", 140.000, 106.000],
  ["M9", 148.000, 94.000], ["M9", 148.000, 97.000], ["M9", 148.000, 100.000], ["M9", 148.000, 103.000], ["M9", 148.000, 106.000],
  ["M9", 132.000, 134.000], ["M9", 132.000, 137.000], ["M9", 132.000, 140.000], ["M9", 132.000, 143.000], ["M9", 132.000, 146.000],
  ["M9", 140.000, 134.000], ["M9", 140.000, 137.000], ["M9", 140.000, 140.000], ["M9", 140.000, 143.000], ["M9", 140.000, 146.000],
  ["M9", 148.000, 134.000], ["M9", 148.000, 137.000], ["M9", 148.000, 140.000], ["M9", 148.000, 143.000], ["M9", 148.000, 146.000],
  ["M9", 132.000, 174.000], ["M9", 132.000, 177.000], ["M9", 132.000, 180.000], ["M9", 132.000, 183.000], ["M9", 132.000, 186.000],
  ["M9", 140.000, 174.000], ["M9", 140.000, 177.000], ["M9", 140.000, 180.000], ["M9", 140.000, 183.000], ["M9", 140.000, 186.000],
  ["M9", 148.000, 174.000], ["M9", 148.000, 177.000], ["M9", 148.000, 180.000], ["M9", 148.000, 183.000], ["M9", 148.000, 186.000],
  ["M9", 132.000, 214.000], ["M9", 132.000, 217.000], ["M9", 132.000, 220.000], ["M9", 132.000, 223.000], ["M9", 132.000, 226.000],
  ["M9", 140.000, 214.000], ["M9", 140.000, 217.000], ["M9", 140.000, 220.000], ["M9", 140.000, 223.000], ["M9", 140.000, 226.000],
  ["M9", 148.000, 214.000], ["M9", 148.000, 217.000], ["M9", 148.000, 220.000], ["M9", 148.000, 223.000], ["M9", 148.000, 226.000],
  ["M9", 172.000, 14.000], ["M9", 172.000, 17.000], ["M9", 172.000, 20.000], ["M9", 172.000, 23.000], ["M9", 172.000, 26.000],
  ["M9", 180.000, 14.000], ["M9", 180.000, 17.000], ["M9", 180.000, 20.000], ["M9", 180.000, 23.000], ["M9", 180.000, 26.000],
  ["M9", 188.000, 14.000], ["M9", 188.000, 17.000], ["M9", 188.000, 20.000], ["M9", 188.000, 23.000], ["M9", 188.000, 26.000],
  ["M9", 172.000, 54.000], ["M9", 172.000, 57.000], ["M9", 172.000, 60.000], ["M9", 172.000, 63.000], ["M9", 172.000, 66.000],
  ["M9", 180.000, 54.000], ["M9", 180.000, 57.000], ["M9", 180.000, 60.000], ["M9", 180.000, 63.000], ["M9", 180.000, 66.000],
  ["M9", 188.000, 54.000], ["M9", 188.000, 57.000], ["M9", 188.000, 60.000], ["M9", 188.000, 63.000], ["M9", 188.000, 66.000],
  ["M9", 172.000, 94.000], ["M9", 172.000, 97.000], ["M9", 172.000, 100.000], ["M9", 172.000, 103.000], ["M9", 172.000, 106.000],
  ["M9", 180.000, 94.000], ["M9", 180.000, 97.000], ["M9", 180.000, 100.000], ["M9", 180.000, 103.000], ["M9", 180.000, 106.000],
  ["M9", 188.000, 94.000], ["M9", 188.000, 97.000], ["M9", 188.000, 100.000], ["M9", 188.000, 103.000], ["M9", 188.000, 106.000],
  ["M9", 172.000, 134.000], ["M9", 172.000, 137.000], ["M9", 172.000, 140.000], ["M9", 172.000, 143.000], ["M9", 172.000, 146.000],
  ["M9", 180.000, 134.000], ["M9", 180.000, 137.000], ["M9", 180.000, 140.000], ["M9", 180.000, 143.000], ["M9", 180.000, 146.000],
  ["M9", 188.000, 134.000], ["M9", 188.000, 137.000], ["M9", 188.000, 140.000], ["M9", 188.000, 143.000], ["M9", 188.000, 146.000],
  ["M9", 172.000, 174.000], ["M9", 172.000, 177.000], ["M9", 172.000, 180.000], ["M9", 172.000, 183.000], ["M9", 172.000, 186.000],
  ["M9", 180.000, 174.000], ["M9", 180.000, 177.000], ["M9", 180.000, 180.000], ["M9", 180.000, 183.000], ["M9", 180.000, 186.000],
  ["M9", 188.000, 174.000], ["M9", 188.000, 177.000], ["M9", 188.000, 180.000], ["M9", 188.000, 183.000], ["M9", 188.000, 186.000],
  ["M9", 172.000, 214.000], ["M9", 172.000, 217.000], ["M9", 172.000, 220.000], ["M9", 172.000, 223.000], ["M9", 172.000, 226.000],
  ["M9", 180.000, 214.000], ["M9", 180.000, 217.000], ["M9", 180.000, 220.000], ["M9", 180.000, 223.000], ["M9", 180.000, 226.000],
  ["M9", 188.000, 214.000], ["M9", 188.000, 217.000], ["M9", 188.000, 220.000], ["M9", 188.000, 223.000], ["M9", 188.000, 226.000],
  ["M9", 212.000, 14.000], ["M9", 212.000, 17.000], ["M9", 212.000, 20.000], ["M9", 212.000, 23.000], ["M9", 212.000, 26.000],
  ["M9", 220.000, 14.000], ["M9", 220.000, 17.000], ["M9", 220.000, 20.000], ["M9", 220.000, 23.000], ["M9", 220.000, 26.000],
  ["M9", 228.000, 14.000], ["M9", 228.000, 17.000], ["M9", 228.000, 20.000], ["M9", 228.000, 23.000], ["M9", 228.000, 26.000],
  ["M9", 212.000, 54.000], ["M9", 212.000, 57.000], ["M9", 212.000, 60.000], ["M9", 212.000, 63.000], ["M9", 212.000, 66.000],
  ["M9", 220.000, 54.000], ["M9", 220.000, 57.000], ["M9", 220.000, 60.000], ["M9", 220.000, 63.000], ["M9", 220.000, 66.000],
  ["M9", 228.000, 54.000], ["M9", 228.000, 57.000], ["M9", 228.000, 60.000], ["M9", 228.000, 63.000], ["M9", 228.000, 66.000],
  ["M9", 212.000, 94.000], ["M9", 212.000, 97.000], ["M9", 212.000, 100.000], ["M9", 212.000, 103.000], ["M9", 212.000, 106.000],
  ["M9", 220.000, 94.000], ["M9", 220.000, 97.000], ["M9", 220.000, 100.000], ["M9", 220.000, 103.000], ["M9", 220.000, 106.000],
  ["M9", 228.000, 94.000], ["M9", 228.000, 97.000], ["M9", 228.000, 100.000], ["M9", 228.000, 103.000], ["M9", 228.000, 106.000],
  ["M9", 212.000, 134.000], ["M9", 212.000, 137.000], ["M9", 212.000, 140.000], ["M9", 212.000, 143.000], ["M9", 212.000, 146.000],
  ["M9", 220.000, 134.000], ["M9", 220.000, 137.000], ["M9", 220.000, 140.000], ["M9", 220.000, 143.000], ["M9", 220.000, 146.000],
  ["M9", 228.000, 134.000], ["M9", 228.000, 137.000], ["M9", 228.000, 140.000], ["M9", 228.000, 143.000], ["M9", 228.000, 146.000],
  ["M9", 212.000, 174.000], ["M9", 212.000, 177.000], ["M9", 212.000, 180.000], ["M9", 212.000, 183.000], ["M9", 212.000, 186.000],
  ["M9", 220.000, 174.000], ["M9", 220.000, 177.000], ["M9", 220.000, 180.000], ["M9", 220.000, 183.000], ["M9", 220.000, 186.000],
  ["M9", 228.000, 174.000], ["M9", 228.000, 177.000], ["M9", 228.000, 180.000], ["M9", 228.000, 183.000], ["M9", 228.000, 186.000],
  ["M9", 212.000, 214.000], ["M9", 212.000, 217.000], ["M9", 212.000, 220.000], ["M9", 212.000, 223.000], ["M9", 212.000, 226.000],
  ["M9", 220.000, 214.000], ["M9", 220.000, 217.000], ["M9", 220.000, 220.000], ["M9", 220.000, 223.000], ["M9", 220.000, 226.000],
  ["M9", 228.000, 214.000], ["M9", 228.000, 217.000], ["M9", 228.000, 220.000], ["M9", 228.000, 223.000], ["M9", 228.000, 226.000],
]
# VSS: 29 bumps
sources.VSS = [
  ["M9", 32.000, 34.000], ["M9", 32.000, 37.000], ["M9", 32.000, 40.000], ["M9", 32.000, 43.000], ["M9", 32.000, 46.000],
  ["M9", 40.000, 34.000], ["M9", 40.000, 37.000], ["M9", 40.000, 40.000], ["M9", 40.000, 43.000], ["M9", 40.000, 46.000],
  ["M9", 48.000, 34.000], ["M9", 48.000, 37.000], ["M9", 48.000, 40.000], ["M9", 48.000, 43.000], ["M9", 48.000, 46.000],
  ["M9", 32.000, 74.000], ["M9", 32.000, 77.000], ["M9", 32.000, 80.000], ["M9", 32.000, 83.000], ["M9", 32.000, 86.000],
  ["M9", 40.000, 74.000], ["M9", 40.000, 77.000], ["M9", 40.000, 80.000], ["M9", 40.000, 83.000], ["M9", 40.000, 86.000],
  ["M9", 48.000, 74.000], ["M9", 48.000, 77.000], ["M9", 48.000, 80.000], ["M9", 48.000, 83.000], ["M9", 48.000, 86.000],
  ["M9", 32.000, 114.000], ["M9", 32.000, 117.000], ["M9", 32.000, 120.000], ["M9", 32.000, 123.000], ["M9", 32.000, 126.000],
  ["M9", 40.000, 114.000], ["M9", 40.000, 117.000], ["M9", 40.000, 120.000], ["M9", 40.000, 123.000], ["M9", 40.000, 126.000],
  ["M9", 48.000, 114.000], ["M9", 48.000, 117.000], ["M9", 48.000, 120.000], ["M9", 48.000, 123.000], ["M9", 48.000, 126.000],
  ["M9", 32.000, 154.000], ["M9", 32.000, 157.000], ["M9", 32.000, 160.000], ["M9", 32.000, 163.000], ["M9", 32.000, 166.000],
  ["M9", 40.000, 154.000], ["M9", 40.000, 157.000], ["M9", 40.000, 160.000], ["M9", 40.000, 163.000], ["M9", 40.000, 166.000],
  ["M9", 48.000, 154.000], ["M9", 48.000, 157.000], ["M9", 48.000, 160.000], ["M9", 48.000, 163.000], ["M9", 48.000, 166.000],
  ["M9", 32.000, 194.000], ["M9", 32.000, 197.000], ["M9", 32.000, 200.000], ["M9", 32.000, 203.000], ["M9", 32.000, 206.000],
  ["M9", 40.000, 194.000], ["M9", 40.000, 197.000], ["M9", 40.000, 200.000], ["M9", 40.000, 203.000], ["M9", 40.000, 206.000],
  ["M9", 48.000, 194.000], ["M9", 48.000, 197.000], ["M9", 48.000, 200.000], ["M9", 48.000, 203.000], ["M9", 48.000, 206.000],
  ["M9", 72.000, 34.000], ["M9", 72.000, 37.000], ["M9", 72.000, 40.000], ["M9", 72.000, 43.000], ["M9", 72.000, 46.000],
  ["M9", 80.000, 34.000], ["M9", 80.000, 37.000], ["M9", 80.000, 40.000], ["M9", 80.000, 43.000], ["M9", 80.000, 46.000],
  ["M9", 88.000, 34.000], ["M9", 88.000, 37.000], ["M9", 88.000, 40.000], ["M9", 88.000, 43.000], ["M9", 88.000, 46.000],
  ["M9", 72.000, 74.000], ["M9", 72.000, 77.000], ["M9", 72.000, 80.000], ["M9", 72.000, 83.000], ["M9", 72.000, 86.000],
  ["M9", 80.000, 74.000], ["M9", 80.000, 77.000], ["M9", 80.000, 80.000], ["M9", 80.000, 83.000], ["M9", 80.000, 86.000],
  ["M9", 88.000, 74.000], ["M9", 88.000, 77.000], ["M9", 88.000, 80.000], ["M9", 88.000, 83.000], ["M9", 88.000, 86.000],
  ["M9", 72.000, 154.000], ["M9", 72.000, 157.000], ["M9", 72.000, 160.000], ["M9", 72.000, 163.000], ["M9", 72.000, 166.000],
  ["M9", 80.000, 154.000], ["M9", 80.000, 157.000], ["M9", 80.000, 160.000], ["M9", 80.000, 163.000], ["M9", 80.000, 166.000],
  ["M9", 88.000, 154.000], ["M9", 88.000, 157.000], ["M9", 88.000, 160.000], ["M9", 88.000, 163.000], ["M9", 88.000, 166.000],
  ["M9", 72.000, 194.000], ["M9", 72.000, 197.000], ["M9", 72.000, 200.000], ["M9", 72.000, 203.000], ["M9", 72.000, 206.000],
  ["M9", 80.000, 194.000], ["M9", 80.000, 197.000], ["M9", 80.000, 200.000], ["M9", 80.000, 203.000], ["M9", 80.000, 206.000],
  ["M9", 88.000, 194.000], ["M9", 88.000, 197.000], ["M9", 88.000, 200.000], ["M9", 88.000, 203.000], ["M9", 88.000, 206.000],
  ["M9", 112.000, 34.000], ["M9", 112.000, 37.000], ["M9", 112.000, 40.000], ["M9", 112.000, 43.000], ["M9", 112.000, 46.000],
  ["M9", 120.000, 34.000], ["M9", 120.000, 37.000], ["M9", 120.000, 40.000], ["M9", 120.000, 43.000], ["M9", 120.000, 46.000],
  ["M9", 128.000, 34.000], ["M9", 128.000, 37.000], ["M9", 128.000, 40.000], ["M9", 128.000, 43.000], ["M9", 128.000, 46.000],
  ["M9", 112.000, 74.000], ["M9", 112.000, 77.000], ["M9", 112.000, 80.000], ["M9", 112.000, 83.000], ["M9", 112.000, 86.000],
  ["M9", 120.000, 74.000], ["M9", 120.000, 77.000], ["M9", 120.000, 80.000], ["M9", 120.000, 83.000], ["M9", 120.000, 86.000],
  ["M9", 128.000, 74.000], ["M9", 128.000, 77.000], ["M9", 128.000, 80.000], ["M9", 128.000, 83.000], ["M9", 128.000, 86.000],
  ["M9", 120.000, 114.000], ["M9", 120.000, 117.000], ["M9", 120.000, 120.000], ["M9", 120.000, 123.000], ["M9", 120.000, 126.000],
  ["M9", 128.000, 114.000], ["M9", 128.000, 117.000], ["M9", 128.000, 120.000], ["M9", 128.000, 123.000], ["M9", 128.000, 126.000],
  ["M9", 112.000, 154.000], ["M9", 112.000, 157.000], ["M9", 112.000, 160.000], ["M9", 112.000, 163.000], ["M9", 112.000, 166.000],
  ["M9", 120.000, 154.000], ["M9", 120.000, 157.000], ["M9", 120.000, 160.000], ["M9", 120.000, 163.000], ["M9", 120.000, 166.000],
  ["M9", 128.000, 154.000], ["M9", 128.000, 157.000], ["M9", 128.000, 160.000], ["M9", 128.000, 163.000], ["M9", 128.000, 166.000],
  ["M9", 112.000, 194.000], ["M9", 112.000, 197.000], ["M9", 112.000, 200.000], ["M9", 112.000, 203.000], ["M9", 112.000, 206.000],
  ["M9", 120.000, 194.000], ["M9", 120.000, 197.000], ["M9", 120.000, 200.000], ["M9", 120.000, 203.000], ["M9", 120.000, 206.000],
  ["M9", 128.000, 194.000], ["M9", 128.000, 197.000], ["M9", 128.000, 200.000], ["M9", 128.000, 203.000], ["M9", 128.000, 206.000],
  ["M9", 152.000, 34.000], ["M9", 152.000, 37.000], ["M9", 152.000, 40.000], ["M9", 152.000, 43.000], ["M9", 152.000, 46.000],
  ["M9", 160.000, 34.000], ["M9", 160.000, 37.000], ["M9", 160.000, 40.000], ["M9", 160.000, 43.000], ["M9", 160.000, 46.000],
  ["M9", 168.000, 34.000], ["M9", 168.000, 37.000], ["M9", 168.000, 40.000], ["M9", 168.000, 43.000], ["M9", 168.000, 46.000],
  ["M9", 152.000, 74.000], ["M9", 152.000, 77.000], ["M9", 152.000, 80.000], ["M9", 152.000, 83.000], ["M9", 152.000, 86.000],
  ["M9", 160.000, 74.000], ["M9", 160.000, 77.000], ["M9", 160.000, 80.000], ["M9", 160.000, 83.000], ["M9", 160.000, 86.000],
  ["M9", 168.000, 74.000], ["M9", 168.000, 77.000], ["M9", 168.000, 80.000], ["M9", 168.000, 83.000], ["M9", 168.000, 86.000],
  ["M9", 152.000, 114.000], ["M9", 152.000, 117.000], ["M9", 152.000, 120.000], ["M9", 152.000, 123.000], ["M9", 152.000, 126.000],
  ["M9", 160.000, 114.000], ["M9", 160.000, 117.000], ["M9", 160.000, 120.000], ["M9", 160.000, 123.000], ["M9", 160.000, 126.000],
  ["M9", 168.000, 114.000], ["M9", 168.000, 117.000], ["M9", 168.000, 120.000], ["M9", 168.000, 123.000], ["M9", 168.000, 126.000],
  ["M9", 152.000, 154.000], ["M9", 152.000, 157.000], ["M9", 152.000, 160.000], ["M9", 152.000, 163.000], ["M9", 152.000, 166.000],
  ["M9", 160.000, 154.000], ["M9", 160.000, 157.000], ["M9", 160.000, 160.000], ["M9", 160.000, 163.000], ["M9", 160.000, 166.000],
  ["M9", 168.000, 154.000], ["M9", 168.000, 157.000], ["M9", 168.000, 160.000], ["M9", 168.000, 163.000], ["M9", 168.000, 166.000],
  ["M9", 152.000, 194.000], ["M9", 152.000, 197.000], ["M9", 152.000, 200.000], ["M9", 152.000, 203.000], ["M9", 152.000, 206.000],
  ["M9", 160.000, 194.000], ["M9", 160.000, 197.000], ["M9", 160.000, 200.000], ["M9", 160.000, 203.000], ["M9", 160.000, 206.000],
  ["M9", 168.000, 194.000], ["M9", 168.000, 197.000], ["M9", 168.000, 200.000], ["M9", 168.000, 203.000], ["M9", 168.000, 206.000],
  ["M9", 192.000, 34.000], ["M9", 192.000, 37.000], ["M9", 192.000, 40.000], ["M9", 192.000, 43.000], ["M9", 192.000, 46.000],
  ["M9", 200.000, 34.000], ["M9", 200.000, 37.000], ["M9", 200.000, 40.000], ["M9", 200.000, 43.000], ["M9", 200.000, 46.000],
  ["M9", 208.000, 34.000], ["M9", 208.000, 37.000], ["M9", 208.000, 40.000], ["M9", 208.000, 43.000], ["M9", 208.000, 46.000],
  ["M9", 192.000, 74.000], ["M9", 192.000, 77.000], ["M9", 192.000, 80.000], ["M9", 192.000, 83.000], ["M9", 192.000, 86.000],
  ["M9", 200.000, 74.000], ["M9", 200.000, 77.000], ["M9", 200.000, 80.000], ["M9", 200.000, 83.000], ["M9", 200.000, 86.000],
  ["M9", 208.000, 74.000], ["M9", 208.000, 77.000], ["M9", 208.000, 80.000], ["M9", 208.000, 83.000], ["M9", 208.000, 86.000],
  ["M9", 192.000, 114.000], ["M9", 192.000, 117.000], ["M9", 192.000, 120.000], ["M9", 192.000, 123.000], ["M9", 192.000, 126.000],
  ["M9", 200.000, 114.000], ["M9", 200.000, 117.000], ["M9", 200.000, 120.000], ["M9", 200.000, 123.000], ["M9", 200.000, 126.000],
  ["M9", 208.000, 114.000], ["M9", 208.000, 117.000], ["M9", 208.000, 120.000], ["M9", 208.000, 123.000], ["M9", 208.000, 126.000],
  ["M9", 192.000, 154.000], ["M9", 192.000, 157.000], ["M9", 192.000, 160.000], ["M9", 192.000, 163.000], ["M9", 192.000, 166.000],
  ["M9", 200.000, 154.000], ["M9", 200.000, 157.000], ["M9", 200.000, 160.000], ["M9", 200.000, 163.000], ["M9", 200.000, 166.000],
  ["M9", 208.000, 154.000], ["M9", 208.000, 157.000], ["M9", 208.000, 160.000], ["M9", 208.000, 163.000], ["M9", 208.000, 166.000],
  ["M9", 192.000, 194.000], ["M9", 192.000, 197.000], ["M9", 192.000, 200.000], ["M9", 192.000, 203.000], ["M9", 192.000, 206.000],
  ["M9", 200.000, 194.000], ["M9", 200.000, 197.000], ["M9", 200.000, 200.000], ["M9", 200.000, 203.000], ["M9", 200.000, 206.000],
  ["M9", 208.000, 194.000], ["M9", 208.000, 197.000], ["M9", 208.000, 200.000], ["M9", 208.000, 203.000], ["M9", 208.000, 206.000],
  ["M9", 232.000, 34.000], ["M9", 232.000, 37.000], ["M9", 232.000, 40.000], ["M9", 232.000, 43.000], ["M9", 232.000, 46.000],
  ["M9", 240.000, 34.000], ["M9", 240.000, 37.000], ["M9", 240.000, 40.000], ["M9", 240.000, 43.000], ["M9", 240.000, 46.000],
  ["M9", 248.000, 34.000], ["M9", 248.000, 37.000], ["M9", 248.000, 40.000], ["M9", 248.000, 43.000], ["M9", 248.000, 46.000],
  ["M9", 232.000, 74.000], ["M9", 232.000, 77.000], ["M9", 232.000, 80.000], ["M9", 232.000, 83.000], ["M9", 232.000, 86.000],
  ["M9", 240.000, 74.000], ["M9", 240.000, 77.000], ["M9", 240.000, 80.000], ["M9", 240.000, 83.000], ["M9", 240.000, 86.000],
  ["M9", 248.000, 74.000], ["M9", 248.000, 77.000], ["M9", 248.000, 80.000], ["M9", 248.000, 83.000], ["M9", 248.000, 86.000],
  ["M9", 232.000, 114.000], ["M9", 232.000, 117.000], ["M9", 232.000, 120.000], ["M9", 232.000, 123.000], ["M9", 232.000, 126.000],
  ["M9", 240.000, 114.000], ["M9", 240.000, 117.000], ["M9", 240.000, 120.000], ["M9", 240.000, 123.000], ["M9", 240.000, 126.000],
  ["M9", 248.000, 114.000], ["M9", 248.000, 117.000], ["M9", 248.000, 120.000], ["M9", 248.000, 123.000], ["M9", 248.000, 126.000],
  ["M9", 232.000, 154.000], ["M9", 232.000, 157.000], ["M9", 232.000, 160.000], ["M9", 232.000, 163.000], ["M9", 232.000, 166.000],
  ["M9", 240.000, 154.000], ["M9", 240.000, 157.000], ["M9", 240.000, 160.000], ["M9", 240.000, 163.000], ["M9", 240.000, 166.000],
  ["M9", 248.000, 154.000], ["M9", 248.000, 157.000], ["M9", 248.000, 160.000], ["M9", 248.000, 163.000], ["M9", 248.000, 166.000],
  ["M9", 232.000, 194.000], ["M9", 232.000, 197.000], ["M9", 232.000, 200.000], ["M9", 232.000, 203.000], ["M9", 232.000, 206.000],
  ["M9", 240.000, 194.000], ["M9", 240.000, 197.000], ["M9", 240.000, 200.000], ["M9", 240.000, 203.000], ["M9", 240.000, 206.000],
  ["M9", 248.000, 194.000], ["M9", 248.000, 197.000], ["M9", 248.000, 200.000], ["M9", 248.000, 203.000], ["M9", 248.000, 206.000],
]
# END BUMPS
