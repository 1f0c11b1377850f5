# rodna_mxu abstract and timing views at the corner that CORNER names, into
# the folder that VIEW_FOLDER names
# Each corner has a session of its own, because with several corners loaded
# every view takes the slow corner's clock to output times. The constraints
# come without the ports' driving cell, which the model would count into
# every arc, and leave scan_en free, so that the model holds the arcs of
# both modes.

set from_stage final/rodna_mxu
set ::clock_tree_built 1
source flow/rodna_mxu/setup.tcl
run_hook plain_timing
if {![file exists $tile_lib]} {
  error "views: no timing view of the tile at $corner"
}
set_propagated_clock [all_clocks]
read_spef $build/final/rodna_mxu.spef

# The model holds the unit's own clock network, not the source latency.
set_clock_latency -source 0 [all_clocks]

set name [string tolower $corner]
set folder $::env(VIEW_FOLDER)
file mkdir $folder
write_timing_model -library_name rodna_mxu_$name -cell_name rodna_mxu $folder/rodna_mxu_$name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/rodna_mxu.lef

  # Netlists without fill, decap and taps, as the final stage writes its own
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $folder/rodna_mxu.v
  write_verilog -include_pwr_gnd -remove_cells $physical $folder/rodna_mxu_pg.v
}
