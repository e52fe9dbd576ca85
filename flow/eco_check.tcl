source flow/corners.tcl
set ::clock_tree_built 1
set out $::env(ECO_DIR)

# wiring, antennas and router rules of the patched layout
check_antennas -report_file $out/9_final_antenna.rpt
drt::check_drc -output_file $out/9_final_drc.rpt

# extracted timing, then the changed paths
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $out/eco.spef
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage 9_final
report_clock_skew -digits 1 >> $out/9_final_timing.txt
source flow/eco_timing.tcl
