source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set out $::env(STAGE_DIR)

# fill every row, then the supplies of the new cells
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose

# spares as placed, after the clock tree and every repair
source flow/spare_check.tcl

# wiring, antennas and router rules
check_antennas -report_file $out/9_final_antenna.rpt
drt::check_drc -output_file $out/9_final_drc.rpt

write_db $out/9_final.odb
write_def $out/9_final.def
write_verilog $out/9_final.v

# extracted timing, one block a corner
# The port budgets count from the mean clock arrival, so the constraints are read again on the
# extracted timing.
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
report_stage 9_final
report_clock_skew -digits 1 >> $out/9_final_timing.txt
report_design_area > $out/9_final_area.txt
