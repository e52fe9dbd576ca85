source flow/load.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# spine cells and the mesh
# Rails on M1 and M2 climb through M5 and M6 straps in the spine to M7 straps, which also cross the
# tiles, and to the M8 and M9 mesh that the bumps feed. The mesh pitch of 7.2 um divides the bump pitch
# of 43.2 um, so every bump lands on a strap of its net, and at 21.6 um the spine centre dropped 3.6%.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 7.2 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The via pitches on M6 to M7 and M8 to M9 are widened, because the default arrays break the kit's
# via spacing rules there.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# tiles, fed from the M7 straps onto their M6 supply pins
define_pdn_grid -name tiles -macro -cells orbg_tile -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs, fed from M5 straps onto their M4 supply pins
# Each SRAM draws its current through its thin M4 rails, which the core grid's M5 straps cross only
# three times a net, and that made the SRAMs the worst drop of the top. M5 straps at 2.16 um over the
# SRAMs cross every rail about eight times a net, and join the core grid's M6 straps.
define_pdn_grid -name srams -macro -cells fakeram7_128x64 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}

pdngen

write_db $::env(STAGE_DIR)/4_pdn.odb
write_def $::env(STAGE_DIR)/4_pdn.def
