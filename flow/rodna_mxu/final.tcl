# rodna_mxu insertion, fill, final database and netlist, and the extracted timing

set from_stage eco/rodna_mxu
source flow/rodna_mxu/setup.tcl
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
  if {$driver eq ""} { error "eco: no clock gate above [$tile getName]" }
  if {[string match ICG* [[$driver getMaster] getName]]} break
  set net [[$driver findITerm A] getNet]
}
set root_gate $driver

# The extraction is read back from its SPEF, as sign-off reads it: the
# session's own parasitics put the clock about 170 ps earlier. The
# constraints are read again after it, since the port budgets and the
# measure of the mean keep the arrivals that they were read with.
proc final_extract {} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  file mkdir $::build/final
  write_spef $::build/final/insertion.spef
  read_spef $::build/final/insertion.spef
  read_constraints $::sdc
  set_propagated_clock [all_clocks]
}

# Each BUFx4 of the chain adds about 26.6 ps. The count is rounded up, so
# that the mean is never short of the aim.
final_extract
set insertion [mean_clock_arrival clk]
set count [expr {int(ceil(($insertion_aim - $insertion) / $delay_step))}]
puts [format "final: mean insertion %.1f ps on the routed tree, %d delay buffers on the trunk" $insertion $count]

if {$count > 0} {
  # The chain goes ahead of the buffer that drives the array gate, up the
  # centre channel. Beside the root the rows are full of the trees' own
  # buffers, and the router found no way into the new pins there.
  global_route -start_incremental
  foreach iterm [[[$root_gate findITerm CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { set last [$iterm getInst] }
  }
  set trunk [[$last findITerm A] getNet]
  set box [$last getBBox]
  set dbu [$block getDbUnitsPerMicron]
  set x [expr {double([$box xMin]) / $dbu}]
  set y [expr {double([$box yMax]) / $dbu + 20.0}]
  set pins [list [string map {[ \\[ ] \\]} "[$last getName]/A"]]
  for {set i 0} {$i < $count} {incr i} {
    set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $pins] \
      -location [list $x [expr {$y + 2.0 * $i}]] -buffer_name clk_delay_final -net_name clk_delay_final]
    set pins [list "[get_full_name $buffer]/A"]
  }

  # The trunk's wire no longer reaches the loads that moved to the chain.
  if {[$trunk getWire] ne "NULL"} {
    odb::dbWire_destroy [$trunk getWire]
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/final/drc.rpt -verbose 0
  run_hook after_detailed_route $kit_dir/rcx_patterns.rules
  global_connect

  final_extract
  puts [format "final: mean insertion %.1f ps after the delay buffers" [mean_clock_arrival clk]]
}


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
