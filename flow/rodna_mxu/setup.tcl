# rodna_mxu session: kit, tile views, design and constraints
# A stage sets from_stage to start from an earlier stage's database, or
# leaves it unset to start from the synthesized netlist.

source flow/lib.tcl

set design rodna_mxu
set build $::env(BUILD)/$design
set flavours {LVT RVT SLVT}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.func.sdc"}]
set tile_master mxu_tile

foreach lib [kit_liberty $corner $flavours] {
  read_liberty $lib
}

# The tile's timing view of this corner, where the tile flow has written one
set tile_lib [expr {[info exists ::env(TILE_LIB_$corner)] ? $::env(TILE_LIB_$corner) : ""}]
if {[file exists $tile_lib]} {
  read_liberty $tile_lib
} else {
  puts "setup: no timing view of the tile at $corner, paths to and from the tiles are not timed"
}

if {[info exists from_stage]} {
  read_db $build/$from_stage.odb
} else {
  foreach lef [kit_lef $flavours] {
    read_lef $lef
  }
  read_lef $::env(TILE_LEF)
  read_verilog $build/synth/$design.v
  link_design $design
}

read_constraints $sdc
source $kit_dir/setRC.tcl
set_dont_use [kit_dont_use $flavours layout 1]
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal M2-M7 -clock M4-M7
}
run_hook after_constraints

proc tile_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      lappend found $inst
    }
  }
  return $found
}
