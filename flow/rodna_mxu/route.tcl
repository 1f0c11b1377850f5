# rodna_mxu routing on M2 to M7, with repair on the global route's estimates

set from_stage clock/rodna_mxu
source flow/rodna_mxu/setup.tcl
check_stage
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Global route
# Over the tiles only M7 is open, by the floorplan's obstructions, so the
# channels and strips carry every other layer.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.2

# The clock network, the resets up to their synchronizers and the
# synchronizers' inputs route at double spacing (specification, section
# Signal integrity).
space_glitch_sensitive_nets
global_route -congestion_report_file $build/route/congestion.rpt

# Repair on the routed estimates
# The constraints are read again once wires are estimated, so that the port
# budgets count from the register nearest the mean arrival on them, not on
# a tree without wires. Estimating again times the port loads.
estimate_parasitics -global_routing
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $build/route/congestion_repair.rpt
check_placement -verbose
global_connect

# Detailed route
# The hook repairs what extraction shows on the routed top, with a hold
# margin of 5 ps, and routes again.
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 \
  -output_drc $build/route/drc.rpt -verbose 0
run_hook after_detailed_route $kit_dir/rcx_patterns.rules 5

write_stage $build/route/$design
estimate_parasitics -global_routing
report_stage $build/route/reports

# Extraction for the ECO stage's measure of the clock window. It comes after
# the database is written, because extraction drops the router's patches.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/route/$design.spef
