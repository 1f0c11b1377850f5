# Parasitics of a placed database as SPEF, for flat sessions before routing

source flow/lib.tcl

foreach lib [kit_liberty TT {LVT RVT SLVT}] {
  read_liberty $lib
}
read_db $::env(ESTIMATE_DB)
source $kit_dir/setRC.tcl
run_hook after_constraints

file mkdir [file dirname $::env(ESTIMATE_SPEF)]
estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
