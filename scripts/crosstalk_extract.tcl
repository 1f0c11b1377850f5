# Extraction with coupling capacitance, for the crosstalk check
# One level's routed DEF (XT_DEF) is extracted with the kit's rules and the
# same via resistances as the flow's stages (setRC.tcl), and its couplings
# are kept by pairs of nets in the SPEF that XT_SPEF names (hook
# coupled_spef). The top's DEF needs the tile's abstract (XT_TILE_LEF). The
# top's extraction sees the tiles only as their abstract: couplings from its
# wires to the tiles' own wires are not in it.

source flow/lib.tcl

foreach lef [kit_lef {LVT RVT SLVT}] {
  read_lef $lef
}
if {$::env(XT_TILE_LEF) ne ""} {
  read_lef $::env(XT_TILE_LEF)
}
read_def $::env(XT_DEF)
source $kit_dir/setRC.tcl
if {[info commands ::hook::coupled_spef] eq ""} {
  error "crosstalk: the router's hook coupled_spef is missing"
}
run_hook coupled_spef $kit_dir/rcx_patterns.rules $::env(XT_SPEF)
