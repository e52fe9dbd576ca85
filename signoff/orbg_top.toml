include = ["signoff/orbg_top.limits.toml", "signoff/orbg_top.tile_power.toml"]
design = "designs/orbg_top.json"
# The mutated bench of the top took over an hour to build on this machine with the run's other checks
# beside it, past the time-out at the default patience, so every time-out is eight times the tool's own.
patience = 8

[files]
synth = "build/orbg_top/1_synth.v"
def = "build/orbg_top/final.def"
gds = "build/orbg_top/final.gds"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["func"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[mode]]
name = "func"
sdc = ["constraints/orbg_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/orbg_top.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "orbg_tile"
lef = "build/orbg_tile/orbg_tile.lef"
gds = "build/orbg_tile/final.gds"
lib = { slow = "build/orbg_tile/orbg_tile_slow.lib", typical = "build/orbg_tile/orbg_tile_typical.lib", fast = "build/orbg_tile/orbg_tile_fast.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the top chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["func"]
reason = "asynchronous resets, released through orbg_reset_sync in each domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "fabric_rst_n"]
modes = ["shift"]
reason = "test_mode holds every internal reset released in shift mode, so the raw resets reach only the bypassed reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.second_q", "u_fabric_reset_sync.second_q"]
modes = ["func"]
reason = "each domain's synchronized reset is copied into the other domain through orbg_reset_sync, so that a release is seen only after the other domain has released"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingress.u_fifo.write_gray_q", "u_ingress.u_fifo.read_gray_q", "u_egress.u_fifo.write_gray", "u_egress.u_fifo.read_gray"]
gated_by = ["u_core_reset_sync.second_q", "u_fabric_reset_sync.second_q", "u_core_reset_copy.second_q", "u_fabric_reset_copy.second_q"]
reason = "Gray-coded FIFO pointers into orbg_sync, cleared by the synchronized resets"

[[crossing]]
scheme = "qualified"
from = ["u_ingress.u_fifo.g_entry*", "u_egress.u_fifo.storage"]
reason = "FIFO words, read only once the synchronized write pointer shows them"

[power]
sources.VDD = [
  ["M9", 7.36, 19.0], ["M9", 7.36, 23.0], ["M9", 7.36, 27.0], ["M9", 7.36, 31.0],
  ["M9", 7.36, 119.0], ["M9", 7.36, 123.0], ["M9", 7.36, 127.0], ["M9", 7.36, 131.0],
  ["M9", 7.36, 219.0], ["M9", 7.36, 223.0], ["M9", 7.36, 227.0], ["M9", 7.36, 231.0],
  ["M9", 50.56, 69.0], ["M9", 50.56, 73.0], ["M9", 50.56, 77.0], ["M9", 50.56, 81.0],
  ["M9", 50.56, 169.0], ["M9", 50.56, 173.0], ["M9", 50.56, 177.0], ["M9", 50.56, 181.0],
  ["M9", 93.76, 19.0], ["M9", 93.76, 23.0], ["M9", 93.76, 27.0], ["M9", 93.76, 31.0],
  ["M9", 93.76, 119.0], ["M9", 93.76, 123.0], ["M9", 93.76, 127.0], ["M9", 93.76, 131.0],
  ["M9", 93.76, 219.0], ["M9", 93.76, 223.0], ["M9", 93.76, 227.0], ["M9", 93.76, 231.0],
  ["M9", 136.96, 69.0], ["M9", 136.96, 73.0], ["M9", 136.96, 77.0], ["M9", 136.96, 81.0],
  ["M9", 136.96, 169.0], ["M9", 136.96, 173.0], ["M9", 136.96, 177.0], ["M9", 136.96, 181.0],
  ["M9", 180.16, 19.0], ["M9", 180.16, 23.0], ["M9", 180.16, 27.0], ["M9", 180.16, 31.0],
  ["M9", 180.16, 119.0], ["M9", 180.16, 123.0], ["M9", 180.16, 127.0], ["M9", 180.16, 131.0],
  ["M9", 180.16, 219.0], ["M9", 180.16, 223.0], ["M9", 180.16, 227.0], ["M9", 180.16, 231.0],
  ["M9", 223.36, 69.0], ["M9", 223.36, 73.0], ["M9", 223.36, 77.0], ["M9", 223.36, 81.0],
  ["M9", 223.36, 169.0], ["M9", 223.36, 173.0], ["M9", 223.36, 177.0], ["M9", 223.36, 181.0],
  ["M9", 266.56, 19.0], ["M9", 266.56, 23.0], ["M9", 266.56, 27.0], ["M9", 266.56, 31.0],
  ["M9", 266.56, 119.0], ["M9", 266.56, 123.0], ["M9", 266.56, 127.0], ["M9", 266.56, 131.0],
  ["M9", 266.56, 219.0], ["M9", 266.56, 223.0], ["M9", 266.56, 227.0], ["M9", 266.56, 231.0],
  ["M9", 309.76, 69.0], ["M9", 309.76, 73.0], ["M9", 309.76, 77.0], ["M9", 309.76, 81.0],
  ["M9", 309.76, 169.0], ["M9", 309.76, 173.0], ["M9", 309.76, 177.0], ["M9", 309.76, 181.0],
  ["M9", 352.96, 19.0], ["M9", 352.96, 23.0], ["M9", 352.96, 27.0], ["M9", 352.96, 31.0],
  ["M9", 352.96, 119.0], ["M9", 352.96, 123.0], ["M9", 352.96, 127.0], ["M9", 352.96, 131.0],
  ["M9", 352.96, 219.0], ["M9", 352.96, 223.0], ["M9", 352.96, 227.0], ["M9", 352.96, 231.0],
  ["M9", 396.16, 69.0], ["M9", 396.16, 73.0], ["M9", 396.16, 77.0], ["M9", 396.16, 81.0],
  ["M9", 396.16, 169.0], ["M9", 396.16, 173.0], ["M9", 396.16, 177.0], ["M9", 396.16, 181.0],
  ["M9", 439.36, 19.0], ["M9", 439.36, 23.0], ["M9", 439.36, 27.0], ["M9", 439.36, 31.0],
  ["M9", 439.36, 119.0], ["M9", 439.36, 123.0], ["M9", 439.36, 127.0], ["M9", 439.36, 131.0],
  ["M9", 439.36, 219.0], ["M9", 439.36, 223.0], ["M9", 439.36, 227.0], ["M9", 439.36, 231.0],
  ["M9", 482.56, 69.0], ["M9", 482.56, 73.0], ["M9", 482.56, 77.0], ["M9", 482.56, 81.0],
  ["M9", 482.56, 169.0], ["M9", 482.56, 173.0], ["M9", 482.56, 177.0], ["M9", 482.56, 181.0],
]
sources.VSS = [
  ["M9", 4.16, 69.0], ["M9", 4.16, 73.0], ["M9", 4.16, 77.0], ["M9", 4.16, 81.0],
  ["M9", 4.16, 169.0], ["M9", 4.16, 173.0], ["M9", 4.16, 177.0], ["M9", 4.16, 181.0],
  ["M9", 47.36, 19.0], ["M9", 47.36, 23.0], ["M9", 47.36, 27.0], ["M9", 47.36, 31.0],
  ["M9", 47.36, 119.0], ["M9", 47.36, 123.0], ["M9", 47.36, 127.0], ["M9", 47.36, 131.0],
  ["M9", 47.36, 219.0], ["M9", 47.36, 223.0], ["M9", 47.36, 227.0], ["M9", 47.36, 231.0],
  ["M9", 90.56, 69.0], ["M9", 90.56, 73.0], ["M9", 90.56, 77.0], ["M9", 90.56, 81.0],
  ["M9", 90.56, 169.0], ["M9", 90.56, 173.0], ["M9", 90.56, 177.0], ["M9", 90.56, 181.0],
  ["M9", 133.76, 19.0], ["M9", 133.76, 23.0], ["M9", 133.76, 27.0], ["M9", 133.76, 31.0],
  ["M9", 133.76, 119.0], ["M9", 133.76, 123.0], ["M9", 133.76, 127.0], ["M9", 133.76, 131.0],
  ["M9", 133.76, 219.0], ["M9", 133.76, 223.0], ["M9", 133.76, 227.0], ["M9", 133.76, 231.0],
  ["M9", 176.96, 69.0], ["M9", 176.96, 73.0], ["M9", 176.96, 77.0], ["M9", 176.96, 81.0],
  ["M9", 176.96, 169.0], ["M9", 176.96, 173.0], ["M9", 176.96, 177.0], ["M9", 176.96, 181.0],
  ["M9", 220.16, 19.0], ["M9", 220.16, 23.0], ["M9", 220.16, 27.0], ["M9", 220.16, 31.0],
  ["M9", 220.16, 119.0], ["M9", 220.16, 123.0], ["M9", 220.16, 127.0], ["M9", 220.16, 131.0],
  ["M9", 220.16, 219.0], ["M9", 220.16, 223.0], ["M9", 220.16, 227.0], ["M9", 220.16, 231.0],
  ["M9", 263.36, 69.0], ["M9", 263.36, 73.0], ["M9", 263.36, 77.0], ["M9", 263.36, 81.0],
  ["M9", 263.36, 169.0], ["M9", 263.36, 173.0], ["M9", 263.36, 177.0], ["M9", 263.36, 181.0],
  ["M9", 306.56, 19.0], ["M9", 306.56, 23.0], ["M9", 306.56, 27.0], ["M9", 306.56, 31.0],
  ["M9", 306.56, 119.0], ["M9", 306.56, 123.0], ["M9", 306.56, 127.0], ["M9", 306.56, 131.0],
  ["M9", 306.56, 219.0], ["M9", 306.56, 223.0], ["M9", 306.56, 227.0], ["M9", 306.56, 231.0],
  ["M9", 349.76, 69.0], ["M9", 349.76, 73.0], ["M9", 349.76, 77.0], ["M9", 349.76, 81.0],
  ["M9", 349.76, 169.0], ["M9", 349.76, 173.0], ["M9", 349.76, 177.0], ["M9", 349.76, 181.0],
  ["M9", 392.96, 19.0], ["M9", 392.96, 23.0], ["M9", 392.96, 27.0], ["M9", 392.96, 31.0],
  ["M9", 392.96, 119.0], ["M9", 392.96, 123.0], ["M9", 392.96, 127.0], ["M9", 392.96, 131.0],
  ["M9", 392.96, 219.0], ["M9", 392.96, 223.0], ["M9", 392.96, 227.0], ["M9", 392.96, 231.0],
  ["M9", 436.16, 69.0], ["M9", 436.16, 73.0], ["M9", 436.16, 77.0], ["M9", 436.16, 81.0],
  ["M9", 436.16, 169.0], ["M9", 436.16, 173.0], ["M9", 436.16, 177.0], ["M9", 436.16, 181.0],
  ["M9", 479.36, 19.0], ["M9", 479.36, 23.0], ["M9", 479.36, 27.0], ["M9", 479.36, 31.0],
  ["M9", 479.36, 119.0], ["M9", 479.36, 123.0], ["M9", 479.36, 127.0], ["M9", 479.36, 131.0],
  ["M9", 479.36, 219.0], ["M9", 479.36, 223.0], ["M9", 479.36, 227.0], ["M9", 479.36, 231.0],
]

[[retimed]]
registers = ["u_sorter.*"]
reason = "synthesis merges the sorter's equal bin counts and constant bits from reset on, so the register comparison finds no partner for them; the equivalence checker proves the RTL equal to the synthesized netlist with registers matched freely (make equiv-top), and that netlist equal to the routed one register by register"

[[fault]]
name = "misplaced_tile"
build = "make -f Makefile -f tests/faults/faults.mk LEVEL=orbg_top misplaced-tile"
command = "make check-top"
says = "FAIL channels"
needs = ["build/orbg_top/1_synth.v", "build/orbg_top/2_floorplan.odb", "build/orbg_top/3_scan.odb", "build/orbg_top/4_pdn.odb", "build/orbg_top/5_place.odb"]

[[fault]]
name = "unclocked_collector"
build = "make -f Makefile -f tests/faults/faults.mk LEVEL=orbg_top unclocked-registers FAULT_REGISTERS='u_collector.hit_q*'"
command = "make paths-top || { cat build/orbg_top/paths.txt; exit 1; }"
says = "no timed path"
needs = ["build/orbg_top/1_synth.v", "build/orbg_top/2_floorplan.odb", "build/orbg_top/3_scan.odb", "build/orbg_top/4_pdn.odb", "build/orbg_top/5_place.odb"]

[[fault]]
name = "slow_tile_output"
build = "make -f Makefile -f tests/faults/faults.mk slow-tile-output"
command = "make flat"
says = "flat: FAIL func at slow"
needs = ["build/orbg_tile/9_final.v", "build/orbg_top/9_final.v", "build/orbg_tile/9_final.def", "build/orbg_top/9_final.def"]

[[fault]]
name = "late_tile_clock"
build = "make -f Makefile -f tests/faults/faults.mk late-tile-clock"
command = "make clocks-top-fast"
says = "mean arrival of gen_tile[3].u_tile is"
needs = ["build/orbg_tile/9_final.v", "build/orbg_top/9_final.v", "build/orbg_tile/9_final.def", "build/orbg_top/9_final.def"]

[[fault]]
name = "functional_scan_output"
build = "python3 tests/faults/functional_scan_out.py build/orbg_top/9_final.v 'scan_out[0]' m_axis_tvalid"
command = "make scan-paths"
says = "scan_out[0] is driven through"
needs = ["build/orbg_tile/9_final.v", "build/orbg_top/9_final.v"]

[[fault]]
name = "top_scan_enable_tied_low"
build = "python3 tests/faults/scan_enable_tied.py build/orbg_top/9_final.v 'gen_slot[0].u_slot.ld_column*'"
command = "make shift-top"
says = "FAIL scan_in["
needs = ["build/orbg_tile/9_final.v", "build/orbg_top/9_final.v"]

[[fault]]
patch = "tests/faults/unreset_valid.patch"
command = "make reset-xcheck"
says = "unknown control output"

[[fault]]
name = "negative_slack"
build = "python3 tests/faults/negative_slack.py build/orbg_top/9_final_timing.txt slow -12.5"
command = "python3 scripts/check_route.py orbg_top"
says = "FAIL slack_slow"

# The drop split simulates the workload of each level on its final netlist, and reuses the activity
# in build/irsplit when the netlists, bench and cell models are those it was simulated on.
[[fault]]
name = "missing_strap"
build = "make -f Makefile -f tests/faults/faults.mk LEVEL=orbg_top missing-strap"
command = "make ir-split"
says = "sources lie on no strap of VDD"
needs = ["build/orbg_tile/9_final.odb", "build/orbg_top/9_final.odb", "build/orbg_tile/9_final.v", "build/orbg_top/9_final.v", "build/irsplit/orbg_tile_activity.saif", "build/irsplit/orbg_top_activity.saif"]

# The stand-in patch on the routed top, with every spare that can make its nor2 taken.
[[fault]]
name = "spares_taken"
build = "printf '%s\\n' 'spare_*_nor2_*' 'spare_*_aoi22_*' 'spare_*_oai22_*' > build/orbg_top/spares_used.txt"
command = "make LEVEL=orbg_top eco-trial ECO_PATCH=tests/cases/eco_standin.txt"
says = "no free spare for nor2"
needs = ["build/orbg_top/9_final.odb", "build/orbg_top/9_final_spares.csv", "build/orbg_tile/orbg_tile.lef", "build/orbg_tile/orbg_tile_slow.lib", "build/orbg_tile/orbg_tile_fast.lib"]

# The tile's counted power against a tile netlist changed by one line after it was measured.
[[fault]]
name = "stale_tile_power"
build = "sed -i '2s/$/ /' build/orbg_tile/9_final.v"
command = "make tile-power-check"
says = "has changed since"
needs = ["build/orbg_tile/9_final.v", "build/orbg_tile/9_final.odb", "build/orbg_tile/9_final.def", "build/tilepower/orbg_tile.spef", "build/irsplit/orbg_top_activity.saif", "build/irsplit/orbg_top_activity.key", "build/orbg_top/9_final.v"]

# 90% of the power of release 1.3's base layout (80.44 mW, specification, Power)
[[goal]]
figure = "power_mw"
max = 72.39
