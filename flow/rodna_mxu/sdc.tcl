# rodna_mxu constraints of one mode as read on the final layout, with the port
# delays resolved against its clock tree, for hand-off

set from_stage final/rodna_mxu
set ::clock_tree_built 1
source flow/rodna_mxu/setup.tcl
run_hook plain_timing
set_propagated_clock [all_clocks]
read_spef $build/final/rodna_mxu.spef
read_constraints $sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(SDC_OUT)
