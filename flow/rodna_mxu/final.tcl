# rodna_mxu insertion, fill, final database and netlist, and the extracted timing

set from_stage eco/rodna_mxu
source flow/rodna_mxu/setup.tcl
source flow/rodna_mxu/tree.tcl
check_stage
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]

# Insertion on the routed tree
# The clock stage balances the tree on estimated wires, which put the mean
# insertion about 75 ps later than extraction does. We measure the routed
# tree and make up the rest to 595 ps with delay buffers on the trunk, below
# its last buffer, which moves every register and tile alike.
set block [ord::get_db_block]
set insertion_aim 595.0
set delay_cell BUFx4_ASAP7_75t_L
set delay_step 26.6

# Array gate, found from a tile's clock pin up through the H-tree
set tile [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $tile_master} continue
  set inst
}] 0]
set net [[$tile findITerm clk] getNet]
while 1 {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
  }
  if {$driver eq ""} { error "final: no clock gate above [$tile getName]" }
  if {[string match ICG* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
set root_gate $driver

# The tree is measured on the ECO stage's extraction, read from its SPEF as
# sign-off reads it. An extraction in this session would drop the router's
# patches, which then break the minimum area rules in the GDS. The
# constraints are read again after it, since the port budgets and the
# measure of the mean keep the arrivals that they were read with.
read_spef $build/eco/$design.spef
read_constraints $sdc
set_propagated_clock [all_clocks]

# The mean counts every clk register of the top and every flop of the
# tiles, each tile's at its pin plus the tile's own insertion, all midway
# between early and late. Each BUFx4 of the chain adds about 26.6 ps.
proc midway {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}
}
set top_arrivals {}
set tile_arrivals {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [string map {[ \\[ ] \\]} [$inst getName]]
  if {$master eq $tile_master} {
    set pin [get_pins $name/clk]
    lappend tile_arrivals [expr {[midway $pin] + [tile_insertion [get_property $pin slew_max_rise]]}]
  } elseif {[regexp {^(SDFH|DFF)} $master]} {
    set pin [get_pins $name/CLK]
    if {[get_name [lindex [get_property $pin clocks] 0]] eq "clk"} {
      lappend top_arrivals [midway $pin]
    }
  }
}
set flops [tile_flops]
set insertion [expr {([tcl::mathop::+ {*}$top_arrivals] + $flops * [tcl::mathop::+ {*}$tile_arrivals]) \
  / ([llength $top_arrivals] + $flops * [llength $tile_arrivals])}]
puts [format "final: top registers %.1f ps, tile flops %.1f ps" [mean $top_arrivals] [mean $tile_arrivals]]
set count [expr {int(round(($insertion_aim - $insertion) / $delay_step))}]
puts [format "final: mean insertion %.1f ps on the routed tree, %d delay buffers on the trunk" $insertion $count]

if {$count > 0} {
  # The chain goes ahead of the buffer that drives the array gate, 30 um up
  # the centre channel and 3 um apart. Nearer the root the rows are full of
  # the trees' own buffers and of hold buffers, and the router found no way
  # into the new pins there.
  global_route -start_incremental
  foreach iterm [[[$root_gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set last [$iterm getInst] }
  }
  set trunk [[$last findITerm A] getNet]
  set box [$last getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMax]) / $dbu + 30.0}]
  set pins [list [string map {[ \\[ ] \\]} "[$last getName]/A"]]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pins] \
      -location [list $x [expr {$y + 3.0 * $i}]] -buffer_name clk_delay_final -net_name clk_delay_final]
    set pins [list "[get_full_name $buffer]/A"]
  }

  # The trunk's wire no longer reaches the loads that moved to the chain.
  if {[$trunk getWire] ne "NULL"} {
    odb::dbWire_destroy [$trunk getWire]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/final/drc.rpt -verbose 0
  run_hook after_detailed_route $kit_dir/rcx_patterns.rules 5 10 closing
  global_connect
}

# Nets routed again
# The router's short M1 pieces can break rules that its own check misses.
# Each net that sign-off or the kit's deck found so is listed with its run.
# Every spare group's tie net joins too: the router linked the inputs of the
# spare AOI21 and OAI21 with M1 pieces that broke V0.M1.AUX.3 at four groups
# in top_signoff_10.
set again $build/final/reroute.txt
file copy -force flow/rodna_mxu/reroute.txt $again
set stream [open $again a]
foreach net [[ord::get_db_block] getNets] {
  if {[string match spare_*_low [$net getName]]} {
    puts $stream "[$net getName]  tie net of a spare group"
  }
}
close $stream
route_again $again M7 $build/final/drc_again.rpt
global_connect

# Limits and hold on sign-off's extraction engine
# The router's extraction and the one that sign-off runs are two engines on
# the same rules: OpenROAD's lumps each long net into fewer pieces and counts
# more of its capacitance as coupling, and reads the long clock nets of the
# trunk and the free-running branches up to 9 ps slower at FF, so that
# registers fed from them see their clock up to 20 ps later than this session
# does (run record of release 1.2). It also read the scan enable's last nets
# into R3a up to 20 ps slower than the cells' 320 ps slew limit. The layout
# at this point is therefore extracted by OpenROAD's engine as sign-off
# extracts it (flow/rcx.tcl). This session repairs slew and load on that
# extraction, with 3% of each limit in hand and the scan enable free: both
# modes hold it by case analysis, and repair passes by constant nets (their
# slew read 74 ps held and 340 ps free). The same extraction is timed at FF
# in both modes (flow/rodna_mxu/hold_ends.tcl), and each endpoint under 6 ps
# of hold there gets one delay cell ahead of its pin. The limits repair and
# the delay cells are routed together, and a second round catches an
# endpoint that the first round's routing moved.
proc signoff_extraction {name} {
  write_def $name.def
  exec env RCX_LEFS=[concat [kit_lef $::flavours] [list $::env(TILE_LEF)]] RCX_DEF=$name.def \
    RCX_RULES=$::kit_dir/rcx_patterns.rules RCX_SPEF=$name.spef \
    $::env(RCX_EXE) -no_splash -no_init -threads 1 -exit flow/rcx.tcl > $name.rcx.log 2>@1
}

# Each endpoint under 6 ps of hold at FF, in either mode, on the layout as
# the given extraction reads it
proc hold_ends {name round} {
  set fixes [dict create]
  foreach mode {func shift} {
    exec env HOLD_DEF=$name.def HOLD_SPEF=$name.spef HOLD_MODE=$mode HOLD_MARGIN=6 HOLD_ENDS=$name.$mode.txt \
      [info nameofexecutable] -exit -no_splash -threads 4 flow/rodna_mxu/hold_ends.tcl > $name.$mode.log 2>@1
    set stream [open $name.$mode.txt]
    foreach line [split [read $stream] \n] {
      if {![regexp {^(\S+) \((\S+)\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> pin cell slack]} continue
      if {[string match mxu_tile $cell] || ![string match */* $pin]} continue
      dict set fixes $pin $slack
      puts "final: round $round, $pin reads $slack ps of hold at FF in $mode on sign-off's extraction engine"
    }
    close $stream
  }
  return $fixes
}

proc pad_hold {fixes} {
  foreach pin [dict keys $fixes] {
    insert_buffer -buffer_cell HB1xp67_ASAP7_75t_R -load_pins [get_pins $pin] -buffer_name hold_fix -net_name hold_fix
  }
}

# Round 1: limits and hold on one extraction, routed together
set padded 0
signoff_extraction $build/final/round1
set fixes [hold_ends $build/final/round1 1]
read_spef $build/final/round1.spef
unset_case_analysis [get_ports scan_en]
global_route -start_incremental
repair_design -slew_margin 3
pad_hold $fixes
detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/final/round1.drc.rpt -verbose 0
run_hook finish_wiring
global_connect
read_constraints $sdc
set_propagated_clock [all_clocks]
incr padded [dict size $fixes]

# Round 2: hold on the routed result of round 1
signoff_extraction $build/final/round2
set fixes [hold_ends $build/final/round2 2]
if {[dict size $fixes]} {
  global_route -start_incremental
  pad_hold $fixes
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/final/round2.drc.rpt -verbose 0
  run_hook finish_wiring
  global_connect
  incr padded [dict size $fixes]
}
puts "final: $padded endpoints padded for hold"

# Fill
# Every row is filled, with decap where it fits, as the kit's DRC deck asks.
set fillers {}
foreach tag {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$tag
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# Final database before extraction, which drops the router's patches
set final $build/final/$design
file mkdir $build/final
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [concat $fillers [list $kit_tap]] $final.v

# Extracted timing at the slow corner
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $final.spef
read_spef $final.spef
read_constraints $sdc
set_propagated_clock [all_clocks]
report_stage $build/final/reports
report_tree $build/final/reports
