# mxu_tile constraints of one mode as read on the final tile, with the port
# delays resolved against its clock tree, for hand-off

set from_stage final/mxu_tile
set ::clock_tree_built 1
source flow/mxu_tile/setup.tcl
run_hook plain_timing
set_propagated_clock [all_clocks]
read_spef $build/final/mxu_tile.spef
read_constraints $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
