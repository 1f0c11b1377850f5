# mxu_tile abstract and timing views at the corner that CORNER names, of the
# stage that VIEW_STAGE names (place or final)
# Each corner has a session of its own, because with several corners loaded
# every view takes the slow corner's clock to output times. The constraints
# are read without drivers (MXU_VIEW), since the model would count the
# driver's delay into every arc. With VIEW_FOLDER set, the views go to that
# folder for hand-off, and the SS session adds the netlists.

set stage $::env(VIEW_STAGE)
set from_stage $stage/mxu_tile
if {$stage eq "final"} {
  set ::clock_tree_built 1
}
source flow/mxu_tile/setup.tcl
run_hook plain_timing

if {$stage eq "final"} {
  set_propagated_clock [all_clocks]
  read_spef $build/final/mxu_tile.spef
  set folder $build/views
} else {
  estimate_parasitics -placement
  set folder $build/place/views
}
set handoff [expr {[info exists ::env(VIEW_FOLDER)] ? $::env(VIEW_FOLDER) : ""}]
if {$handoff ne ""} {
  set folder $handoff
}

# The model holds the tile's own clock network, not the top's source latency.
set_clock_latency -source 0 [all_clocks]

set name [string tolower $corner]
file mkdir $folder
write_timing_model -library_name mxu_tile_$name -cell_name mxu_tile $folder/mxu_tile_$name.lib

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $folder/mxu_tile.lef
  if {$handoff eq "" && $stage eq "final"} {
    file copy -force $build/final/mxu_tile.gds $folder/mxu_tile.gds
  }
}

# Netlists without fill, decap and taps, as the final stage writes its own
if {$handoff ne "" && $corner eq "SS"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $folder/mxu_tile.v
  write_verilog -include_pwr_gnd -remove_cells $physical $folder/mxu_tile_pg.v
}
