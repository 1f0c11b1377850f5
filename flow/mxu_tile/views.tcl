# mxu_tile abstract and timing views of the placed tile, at the corner that
# CORNER names. Each corner has a session of its own, because with several
# corners loaded every view takes the slow corner's clock to output times.
# The constraints are read without drivers (MXU_VIEW), since the model would
# count the driver's delay into every arc.

set from_stage place/mxu_tile
source flow/mxu_tile/setup.tcl

estimate_parasitics -placement

# The model holds the tile's own clock network, not the top's source latency.
set_clock_latency -source 0 [all_clocks]

set name [string tolower $corner]
file mkdir $build/views
write_timing_model -library_name mxu_tile_$name -cell_name mxu_tile $build/views/mxu_tile_$name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/views/mxu_tile.lef
}
