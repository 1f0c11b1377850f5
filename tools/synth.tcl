# Synthesis of one level: gatesyn tools/synth.tcl LEVEL
# Make passes the sources, constraints, output folder and thread count in
# SYNTH_FILES, SYNTH_SDC, SYNTH_OUT and SYNTH_THREADS, and the top the tile's
# slow timing view in TILE_LIB.

set level [lindex $argv 0]
set out $::env(SYNTH_OUT)
source flow/lib.tcl

set_thread_count $::env(SYNTH_THREADS)

# Libraries at the slow corner
set flavours {LVT RVT SLVT}
read_liberty [kit_liberty SS $flavours]

set boxes {}
set async_flops 0
switch $level {
  mxu_tile {
    set_reset_inputs rst_n
  }
  rodna_mxu {
    set_reset_inputs {rst_n preset_n}

    # The reset synchronizers need the flop with an asynchronous clear.
    set async_flops 1

    # The tiles are cells of their timing view, read after the kit, or black
    # boxes before that view exists.
    if {[info exists ::env(TILE_LIB)] && [file exists $::env(TILE_LIB)]} {
      read_liberty $::env(TILE_LIB)
    } else {
      lappend boxes -blackbox mxu_tile
    }
  }
  default {
    error "no settings for level $level"
  }
}

read_lef [kit_lef $flavours]
flow_source $kit_dir/setRC.tcl
set_dont_use [kit_dont_use $flavours synthesis $async_flops]
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# A late derate 5% over the layout's leaves room for the clock tree and
# routing, for about 1% of area.
set_layout_estimate -figures {derate 0.05}

# Registers stay as written, so that sign-off can pair them with the RTL,
# and keep their polarity for the equivalence check.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $level -unit_per_file {*}$boxes {*}$::env(SYNTH_FILES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

file mkdir $out/stages $out/reports
file delete -force {*}[glob -nocomplain $out/stages/*]
synthesize -effort high -stages $out/stages

report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_cell_usage > $out/reports/cells.txt
report_checks -path_count 20 > $out/reports/paths.txt
write_register_record $out/reports/registers.tsv
write_netlist $out/$level.v
