# mxu_tile clock tree and the repair on its latencies

set from_stage place/mxu_tile
set corners {SS FF}
source flow/mxu_tile/setup.tcl

# Clock wires
# The kit gives clock wires 51 ohm/um, a thin layer's value. The tree is
# routed on M4 to M6, so it is estimated on M5 (19 ohm/um), or the tree
# builder sizes for wires that are far slower than the ones it will get.
set_routing_layers -signal M2-M6 -clock M4-M6
set_wire_rc -clock -layer M5

# Tree
# LVT buffers only, like the registers, so the tree tracks them over corners.
# The skew bound keeps the port registers near the mean arrival, which the
# port budgets count from.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_skew 25
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list $clock_buffers \
  -sink_clustering_enable {*}[run_hook clock_tree_options $tree_skew]
set_propagated_clock [all_clocks]

# The port delays count from the mean register arrival, which exists only
# now, so the constraints are read again.
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Repair
# Setup keeps the logic's form for the equivalence check. Hold is repaired at
# both corners with a margin for routing.
estimate_parasitics -placement
repair_clock_nets
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
check_stage
write_stage $build/cts/mxu_tile
report_stage $build/cts/reports
report_tree $build/cts/reports
