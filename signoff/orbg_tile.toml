include = "signoff/orbg_tile.limits.toml"
design = "designs/orbg_tile.json"

[files]
synth = "build/orbg_tile/1_synth.v"
def = "build/orbg_tile/final.def"
gds = "build/orbg_tile/final.gds"

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.025, 3.4]
output_ns = [0.0, 3.4]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "ld_*"
input_ns = [0.025, 0.4]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
input_ns = [0.025, 0.25]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/orbg_tile.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orbg_tile.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
