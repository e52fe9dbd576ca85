source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set out $::env(STAGE_DIR)

# detailed route on the saved guides
read_guides $out/7_grt.guide
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $out/8_route_drc.rpt -droute_end_iter $::env(ROUTE_ITERATIONS)

write_db $out/8_route.odb
write_def $out/8_route.def
