# Extraction by OpenROAD's own engine, in the way that sign-off extracts a
# layout: the kit's rules file, the via resistances in ohms that sign-off
# sets on the cut layers (those of the kit's setRC.tcl, and V9 at V8's), one
# process corner. The router's own extraction reads the same layout with
# another engine, which puts long clock nets up to 9 ps and registers up to
# 20 ps earlier at FF (run record of release 1.2), so the final stage pads
# hold on this one.
#
# Inputs: RCX_LEFS, RCX_DEF, RCX_RULES; output: RCX_SPEF.

foreach lef $::env(RCX_LEFS) {
  read_lef $lef
}
read_def $::env(RCX_DEF)
set tech [ord::get_db_tech]
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RCX_SPEF)
