source flow/load.tcl
set out $::env(STAGE_DIR)
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# global placement, then scan chains by location
global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)
source flow/stitch.tcl
global_placement -incremental -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

# spare cells, locked where the placement leaves room
source flow/spares.tcl

# ports and electrical rules
estimate_parasitics -placement
buffer_ports
repair_design

# setup, before the clock tree
detailed_placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement -verbose

# reports
estimate_parasitics -placement
report_design_area > $out/5_place_area.txt
report_worst_slack -max -digits 1 > $out/5_place_timing.txt
report_tns -digits 1 >> $out/5_place_timing.txt
report_worst_slack -min -digits 1 >> $out/5_place_timing.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/5_place_timing.txt
report_checks -path_delay max -group_path_count 20 -format end >> $out/5_place_timing.txt
report_checks -path_delay max -fields {slew cap fanout} -digits 1 > $out/5_place_paths.txt

# cells by threshold flavour, taps and fill aside
set counts {R 0 L 0 SL 0}
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match TAPCELL* $cell] || [string match FILL* $cell] || [string match DECAP* $cell]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $cell -> flavour]} {
    dict incr counts $flavour
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
set report [open $out/5_place_cells.txt w]
puts $report "cells $total"
dict for {flavour count} $counts {
  puts $report [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / $total}]]
}
close $report

write_db $out/5_place.odb
write_def $out/5_place.def
write_verilog $out/5_place.v
