# The top and its 16 tiles as one design, each level with its own parasitics

source flow/lib.tcl

set corner $::env(FLAT_CORNER)
set tile_master mxu_tile

foreach lib [kit_liberty $corner {LVT RVT SLVT}] {
  read_liberty $lib
}
read_verilog $::env(FLAT_TILE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design rodna_mxu

# Tiles and their parasitics
set tiles [get_cells -filter "ref_name == $tile_master"]
if {[llength $tiles] != 16} {
  error "flat: [llength $tiles] instances of $tile_master, not 16"
}
read_spef $::env(FLAT_TOP_SPEF)
foreach tile $tiles {
  read_spef -path [get_full_name $tile] $::env(FLAT_TILE_SPEF)
}

# Constraints as sign-off reads them, with scan held off. Clocks are
# propagated once the tree is built, so the port budgets count from the
# registers' mean arrival.
set ::env(SIGNOFF_MODE) func
set clock_tree_built $::env(FLAT_TREE)
read_sdc $::env(FLAT_SDC)
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}
