foreach lef [concat $::env(TECH_LEF) $::env(SC_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}

# slow and fast corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  set group [string toupper $corner]
  foreach lib [concat $::env(${group}_LIBS) $::env(MACRO_${group}_LIBS)] {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(INPUT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
# The platform gives M8 and M9 no resistance, which stops the drop analysis, so they get the values of
# the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
set_dont_use $::env(DONT_USE_CELLS)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# slack by corner
proc report_stage {name} {
  set report [open $::env(STAGE_DIR)/${name}_timing.txt w]
  foreach corner $::env(CORNERS) {
    puts $report [format "%-5s setup %7.1f tns %9.1f  hold %7.1f tns %9.1f" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  close $report
  report_checks -path_delay max -group_path_count 10 -format end >> $::env(STAGE_DIR)/${name}_timing.txt
  report_checks -path_delay min -group_path_count 10 -format end >> $::env(STAGE_DIR)/${name}_timing.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $::env(STAGE_DIR)/${name}_timing.txt
}
