source flow/load.tcl
set out $::env(STAGE_DIR)
set corner $::env(VIEW_CORNER)

estimate_parasitics -placement

write_timing_model -library_name $::env(DESIGN)_$corner -cell_name $::env(DESIGN) $out/$::env(DESIGN)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN).lef
}
