# mxu_tile session: kit, design and constraints
# A stage sets from_stage to start from an earlier stage's database, or
# leaves it unset to start from the synthesized netlist.

source flow/lib.tcl

set design mxu_tile
set build $::env(BUILD)/$design
set flavours {LVT RVT SLVT}
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/$design.func.sdc"}]

# One corner, or several where a stage sets corners before it sources this
# file (SS first, for setup)
if {[info exists corners]} {
  define_corners {*}$corners
  foreach name $corners {
    foreach lib [kit_liberty $name $flavours] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib [kit_liberty $corner $flavours] {
    read_liberty $lib
  }
}

if {[info exists from_stage]} {
  read_db $build/$from_stage.odb
} else {
  foreach lef [kit_lef $flavours] {
    read_lef $lef
  }
  read_verilog $build/synth/$design.v
  link_design $design
}

read_constraints $sdc
source $kit_dir/setRC.tcl
set_dont_use [kit_dont_use $flavours layout]
run_hook after_constraints
