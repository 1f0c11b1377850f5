# rodna_mxu ECO on the routed top at the fast corner
# The flow repairs hold at SS with a margin. Sign-off found scan links that
# still missed hold at FF by up to 2.2 ps, so this session loads the fast
# corner's views and repairs on the extracted top before the final stage.

set from_stage route/rodna_mxu
source flow/rodna_mxu/setup.tcl
check_stage
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Sign-off read the operand inputs' hold into the skid buffers 11 ps worse
# than this session (-1.0 ps against +9.8 ps on opa_data[9]), because its
# extraction puts the skid buffers' clock branch later against the port
# budgets' reference. The session takes 12 ps off the operand inputs' minimum
# delay, which adds that margin on these paths alone.
set_input_delay {*}$core -min -12.0 $operand_inputs

# The hook repairs on the extracted layout and routes what it changed. Its
# hold margin of 12 ps covers sign-off, which read two links 7 ps worse than
# this session did.
run_hook after_detailed_route $kit_dir/rcx_patterns.rules 12

write_stage $build/eco/$design

# Extraction for the final stage's measure of the tree. It comes after the
# database is written, because extraction drops the router's patches.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco/$design.spef
read_spef $build/eco/$design.spef
read_constraints $sdc
set_propagated_clock [all_clocks]
report_stage $build/eco/reports
