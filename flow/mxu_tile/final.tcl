# mxu_tile fill, final database, netlist and parasitics, and the extracted timing

set from_stage route/mxu_tile
set corners {SS FF}
set ::clock_tree_built 1
source flow/mxu_tile/setup.tcl
set_propagated_clock [all_clocks]

# Nets routed again
# The router's short M1 pieces can break rules that its own check misses.
# Each net that sign-off or the kit's deck found so is listed with its run.
# Every spare group's tie net joins too: the router linked the inputs of the
# spare AOI21 and OAI21 with M1 pieces that broke V0.M1.AUX.3 at six places
# in the clean run of release 1.2 (tile_signoff_12), as it had at the top in
# release 1.0.
file mkdir $build/final
set again $build/final/reroute.txt
file copy -force flow/mxu_tile/reroute.txt $again
set stream [open $again a]
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_*_low [$net getName]]} {
    puts $stream "[$net getName]  tie net of a spare group"
  }
}
close $stream
route_again $again M6 $build/final/drc.rpt

# Fill
# Every row is filled, with decap where it fits, as the kit's DRC deck asks.
# Each flavour needs fill of its own implant beside its cells.
set fillers {}
foreach tag {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Final database before extraction, which drops the router's patches
set final $build/final/$design
file mkdir $build/final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $fillers [list $kit_tap]] $final.v

# Extracted timing at both corners
# The SPEF is read back, so that the timer sees the extraction in either
# tool, and the constraints are read again, so that the port delays count
# from the mean register arrival on extracted wires.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
read_constraints $sdc
set_propagated_clock [all_clocks]
check_stage
report_stage $build/final/reports
report_tree $build/final/reports
