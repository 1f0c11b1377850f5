# rodna_mxu endpoints that miss a hold margin at FF in one mode, on the
# parasitics that HOLD_SPEF names (flow/rcx.tcl's extraction of the layout
# that HOLD_DEF holds). Writes each endpoint under HOLD_MARGIN ps, with its
# slack, to HOLD_ENDS.

source flow/lib.tcl

foreach lib [concat [kit_liberty FF {LVT RVT SLVT}] [list $::env(TILE_LIB_FF)]] {
  read_liberty $lib
}
foreach lef [kit_lef {LVT RVT SLVT}] {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(HOLD_DEF)
read_spef $::env(HOLD_SPEF)
set ::env(SIGNOFF_MODE) $::env(HOLD_MODE)
set ::clock_tree_built 1
read_sdc constraints/rodna_mxu.$::env(HOLD_MODE).sdc
set_propagated_clock [all_clocks]
puts "hold: worst [format %.2f [worst_slack -min]] ps at FF in $::env(HOLD_MODE)"
report_checks -path_delay min -slack_max $::env(HOLD_MARGIN) -group_path_count 100000 -endpoint_path_count 1 \
  -format end -digits 2 > $::env(HOLD_ENDS)
