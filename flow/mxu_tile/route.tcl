# mxu_tile routing on M1 to M6, with repair on the global route's estimates

set from_stage cts/mxu_tile
set corners {SS FF}
set ::clock_tree_built 1
source flow/mxu_tile/setup.tcl
set_propagated_clock [all_clocks]

# Global route
# M7 and above belong to the top, which routes over the tile on M7.
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $build/route/congestion.rpt

# Repair on the routed estimates
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 15
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
check_placement -verbose
global_connect

# Detailed route
# The hook repairs what extraction shows on the routed tile and routes
# again. It aims for 10 ps of setup slack and 5 ps of hold on timing with the
# coupling model. Without the model it aimed for 60 ps of setup, since the
# product paths of T1a came out 2 ps short of sign-off's margin once the
# spares sat among them; the model's late edges now take that place (the
# tile's worst path reads about 30 ps later with coupling than without).
detailed_route -bottom_routing_layer M1 -top_routing_layer M6 \
  -output_drc $build/route/drc.rpt -verbose 0
run_hook after_detailed_route $kit_dir/rcx_patterns.rules 5 10

check_stage
write_stage $build/route/mxu_tile
estimate_parasitics -global_routing
report_stage $build/route/reports
