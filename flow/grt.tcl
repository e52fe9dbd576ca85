source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set out $::env(STAGE_DIR)

# global route
# The router writes its congestion report only when an edge is over, so an old one is removed first.
file delete $out/7_grt_congestion.rpt
set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_ADJUSTMENT)
global_route -congestion_iterations 50 -congestion_report_file $out/7_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# timing repair on the routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
global_route -end_incremental -congestion_report_file $out/7_grt_congestion.rpt
check_placement -verbose

# reports
estimate_parasitics -global_routing
report_stage 7_grt
report_clock_skew -digits 1 >> $out/7_grt_timing.txt
report_design_area > $out/7_grt_area.txt

write_db $out/7_grt.odb
write_def $out/7_grt.def
write_guides $out/7_grt.guide
