# rodna_mxu ECO on the routed top at the slow and fast corners
# The flow repairs hold at SS with a margin. Sign-off found scan links that
# still missed hold at FF by up to 2.2 ps, so this session loads the fast
# corner's views as well and repairs on the extracted top before the final
# stage. It loads the slow corner too, since hold buffers chosen at FF alone
# once put 200 ps on opa_ready and broke its setup at SS.

set from_stage route/rodna_mxu
set corners {SS FF}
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

# The output budgets count from the register nearest the mean arrival,
# which the final extraction may pick anew. With its clock branch the slack
# of res_data moved by 19 ps between two such picks, so the session keeps
# 20 ps more in hand on the output ports.
set_output_delay {*}$core -max 380.0 $operand_outputs
set_output_delay {*}$core -max 470.0 $result_outputs

# The hook repairs on the extracted layout and routes what it changed. Its
# hold margin of 12 ps covers sign-off, which read two links 7 ps worse than
# this session did. It aims for 38 ps of setup, because the longest hop,
# from the issue stage across the die to the drain track, read +58 ps on the
# global route's estimate and +2.8 ps extracted once the spares had moved
# the placement.
run_hook after_detailed_route $kit_dir/rcx_patterns.rules 12 38

write_stage $build/eco/$design

# Extraction for the final stage's measure of the tree. It comes after the
# database is written, because extraction drops the router's patches.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco/$design.spef
foreach name $corners {
  read_spef -corner $name $build/eco/$design.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]
report_stage $build/eco/reports
