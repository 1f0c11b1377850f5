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

# One corner, or several where a stage sets corners before it sources this
# file (SS first, for setup). Each takes the tile's timing view of its
# corner, where the tile flow has written one.
proc tile_liberty {corner} {
  set file [expr {[info exists ::env(TILE_LIB_$corner)] ? $::env(TILE_LIB_$corner) : ""}]
  if {![file exists $file]} {
    puts "setup: no timing view of the tile at $corner, paths to and from the tiles are not timed"
    return ""
  }
  return $file
}

if {[info exists corners]} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [concat [kit_liberty $name $flavours] [tile_liberty $name]] {
      read_liberty -corner $name $lib
    }
  }
  set tile_lib [tile_liberty [lindex $corners 0]]
} else {
  foreach lib [concat [kit_liberty $corner $flavours] [tile_liberty $corner]] {
    read_liberty $lib
  }
  set tile_lib [tile_liberty $corner]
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
run_hook among_blocks

proc tile_instances {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master} {
      lappend found $inst
    }
  }
  return $found
}
