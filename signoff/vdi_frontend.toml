include = "signoff/vdi_frontend.limits.toml"
design = "designs/vdi_frontend.json"

# The signed-off database is the closing repair's (flow variant eco).
[vars]
results = "build/vdi_frontend/results/asap7/vdi_frontend/eco"

[files]
synth = "build/vdi_frontend/results/asap7/vdi_frontend/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# The top's bench simulates the whole design around this partition, so the other
# partitions' memories need their models here too.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/vdi_frontend_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vdi_frontend_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin after the floorplan and stitches the chain after global placement"

# PORT BUDGETS
# These follow from the floorplan: 250 ps for a registered output inside its partition, 150 ps
# for the wire from the west strip and 300 ps for the wire along the band.
[[timing.port]]
name = ["lk_*", "rst_n"]
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.693]

[[timing.port]]
name = ["cfg_*", "inc*"]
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
