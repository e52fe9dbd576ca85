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

[[fault]]
name = "pin_off_edge"
build = "make -f Makefile -f tests/faults/faults.mk LEVEL=orbg_tile pin-off-edge"
command = "make check-tile"
says = "FAIL pin_sides"
needs = ["build/orbg_tile/1_synth.v", "build/orbg_tile/2_floorplan.odb", "build/orbg_tile/3_scan.odb", "build/orbg_tile/4_pdn.odb", "build/orbg_tile/5_place.odb"]

[[fault]]
name = "unclocked_read_registers"
build = "make -f Makefile -f tests/faults/faults.mk LEVEL=orbg_tile unclocked-registers FAULT_REGISTERS='column_q*'"
command = "make paths-tile || { cat build/orbg_tile/paths.txt; exit 1; }"
says = "no timed path"
needs = ["build/orbg_tile/1_synth.v", "build/orbg_tile/2_floorplan.odb", "build/orbg_tile/3_scan.odb", "build/orbg_tile/4_pdn.odb", "build/orbg_tile/5_place.odb"]

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/faults/scan_enable_tied.py build/orbg_tile/9_final.v 'column_q*'"
command = "make shift-tile"
says = "FAIL scan_in["
needs = ["build/orbg_tile/9_final.v"]

[[fault]]
name = "router_marker"
build = "python3 tests/faults/router_marker.py build/orbg_tile/9_final_drc.rpt hit"
command = "python3 scripts/check_route.py orbg_tile"
says = "FAIL router_markers"

[[fault]]
name = "moved_view_pin"
build = "python3 tests/faults/moved_lef_pin.py build/orbg_tile/orbg_tile.lef hit 1.0"
command = "make LEVEL=orbg_tile handoff"
says = "in the LEF"
needs = ["build/orbg_tile", "build/handoff"]
