set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set_thread_count $::env(THREADS)

# slow corner libraries, macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

# cells
# Flops without a scan twin are barred, so that every register maps to DFFHQN and the scan swap can
# turn it into SDFH. Scan flops and clock gates are left to the swap and the RTL wrappers.
set_dont_use $::env(DONT_USE_CELLS)

# sources
foreach box $::env(BLACKBOXES) {
  read_rtl -blackbox $box
}
read_rtl -top $design {*}$::env(RTL_FILES)

# registers
# Registers keep their names and polarity, and equal or constant ones stay, so that the netlist can be
# compared register by register with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# every constant output gets a tie cell of its own, which the scan stitch replaces on the scan outputs
set_tie_cells -per_port

# constraints
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT)

# results
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 > $out/synth_paths.txt
write_netlist $out/1_synth.v
