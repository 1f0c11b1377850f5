# rodna_mxu ECO on the routed top at the slow and fast corners
# The flow repairs hold at SS with a margin. Sign-off found scan links that
# still missed hold at FF by up to 2.2 ps, so this session loads the fast
# corner's views as well and repairs on the extracted top before the final
# stage. It loads the slow corner too, since hold buffers chosen at FF alone
# once put 200 ps on opa_ready and broke its setup at SS.

set from_stage route/rodna_mxu
set corners {SS FF}
source flow/rodna_mxu/setup.tcl
check_stage
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source flow/rodna_mxu/tree.tcl

# Clock window on the routed tree
# The clock stage balances the register groups on estimated wires. On the
# routed top of 3357ab5 the 668 registers behind the R3b shift gate came
# 26 ps later on average than that estimate, and up to 36 ps, while every
# other group kept to it or came earlier; the window over all registers grew
# from 57 ps to 112 ps (check-clock on that layout), against the 100 ps of
# the requirements' clock tree target. Here the tree is measured on the
# route stage's extraction, by the late arrival at SS. A group whose latest
# register lies more than 90 ps after the block's earliest register (about
# 84 ps midway between early and late, which the check reads) loses delay
# buffers from the chain that the clock stage put ahead of its gate, nearest
# the gate first, until it lies within that window or the chain is used up,
# and never so many that the group starts ahead of the earliest register.
# The hook below then repairs setup and hold on the changed tree.
foreach name $corners {
  read_spef -corner $name $build/route/$design.spef
}
set block [ord::get_db_block]
set window_aim 90.0

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

proc iterm_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# The clock gate nearest above a clock net, through buffers only
proc gate_above {net} {
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} { return $driver }
    if {![string match BUF* $master]} { return "" }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Late arrivals at SS by group: a gate's registers under its name, the
# ungated ones together, each tile at its pin plus its own insertion
proc late_arrivals {} {
  set found [dict create]
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $::tile_master} {
      set pin [iterm_pin [$inst findITerm clk]]
      dict lappend found tiles [expr {[get_property $pin arrival_max_rise] \
        + [tile_insertion [get_property $pin slew_max_rise]]}]
      continue
    }
    if {![regexp {^(SDFH|DFF)} $master]} continue
    set iterm [$inst findITerm CLK]
    set pin [iterm_pin $iterm]
    if {[get_name [lindex [get_property $pin clocks] 0]] ne "clk"} continue
    set gate [gate_above [$iterm getNet]]
    dict lappend found [expr {$gate eq "" ? "ungated" : [$gate getName]}] [get_property $pin arrival_max_rise]
  }
  return $found
}

# The delay buffers that the clock stage chained ahead of a gate, nearest
# first, each with the time that it adds
proc delay_chain_above {gate} {
  set chain {}
  set load [$gate findITerm CLK]
  while 1 {
    set net [$load getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match clk_delay* [$driver getName]]} break
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} break
    set input [$driver findITerm A]
    lappend chain [list $driver [expr {[get_property [iterm_pin $load] arrival_max_rise] \
      - [get_property [iterm_pin $input] arrival_max_rise]}]]
    set load $input
  }
  return $chain
}

set arrivals [late_arrivals]
set earliest [tcl::mathfunc::min {*}[concat {*}[dict values $arrivals]]]
set latest [tcl::mathfunc::max {*}[concat {*}[dict values $arrivals]]]
file mkdir $build/eco/reports
set stream [open $build/eco/reports/clock_window.txt w]
puts $stream [format "late arrival at SS on the route stage's extraction: %.1f to %.1f ps, window %.1f ps, aim %.0f ps" \
  $earliest $latest [expr {$latest - $earliest}] $window_aim]
set removed {}
dict for {group values} $arrivals {
  set high [tcl::mathfunc::max {*}$values]
  set low [tcl::mathfunc::min {*}$values]
  puts $stream [format "%-52s %5d  min %6.1f  max %6.1f" $group [llength $values] $low $high]
  set excess [expr {$high - $earliest - $window_aim}]
  if {$excess <= 0 || $group in {tiles ungated}} continue
  set gain 0.0
  set names {}
  foreach link [delay_chain_above [$block findInst $group]] {
    lassign $link buffer delay
    if {$gain + $delay > $low - $earliest} break
    lappend names [$buffer getName]
    set gain [expr {$gain + $delay}]
    if {$gain >= $excess} break
  }
  puts $stream [format "  %.1f ps over the window: %d delay buffers taken out (%s), %.1f ps earlier" \
    $excess [llength $names] [join $names] $gain]
  lappend removed {*}$names
}
close $stream
if {[llength $removed]} {
  # remove_buffers with no name takes out every buffer, the tree's too, so
  # it is called only with the names found above.
  global_route -start_incremental
  remove_buffers {*}$removed
  global_route -end_incremental
  detailed_route -bottom_routing_layer M1 -top_routing_layer M7 -output_drc $build/eco/drc_window.rpt -verbose 0
  global_connect
}
puts "eco: [llength $removed] clock delay buffers taken out for the window"

# The constraints are read again on the route stage's extraction, so that
# the port budgets count from the register nearest the mean arrival on
# extracted wires, as in sign-off. Read before any parasitics, they counted
# from another register, up to 20 ps away. The extraction is read again to
# time the port loads.
foreach name $corners {
  read_spef -corner $name $build/route/$design.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]
foreach name $corners {
  read_spef -corner $name $build/route/$design.spef
}

# The hook repairs on the extracted layout and routes what it changed. Its
# hold margin of 12 ps covers most of what sign-off's extraction reads worse
# than this session's. A margin of 18 ps put 7,385 hold buffers on scan links
# that sign-off passes, so the few links that it reads short are padded by
# the final stage instead. It aims for 25 ps of setup on timing with the
# coupling model, since the final stage's delay buffers on the trunk and its
# extraction took up to 14 ps from the gate enable of the output FIFO in the
# trials of release 1.2, and keeps a round for any gain (effort closing).
# Without the model it aimed for 38 ps, because the longest hop, from the
# issue stage across the die to the drain track, read +58 ps on the global
# route's estimate and +2.8 ps extracted once the spares had moved the
# placement.
run_hook after_detailed_route $kit_dir/rcx_patterns.rules 12 25 closing

write_stage $build/eco/$design

# Extraction for the final stage's measure of the tree. It comes after the
# database is written, because extraction drops the router's patches.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build/eco/$design.spef
foreach name $corners {
  read_spef -corner $name $build/eco/$design.spef
}
read_constraints $sdc
set_propagated_clock [all_clocks]
report_stage $build/eco/reports
