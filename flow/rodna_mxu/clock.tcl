# rodna_mxu clock trees: trunk, H-tree to the tiles, register trees, balance

set from_stage place/rodna_mxu
source flow/rodna_mxu/setup.tcl
source flow/rodna_mxu/tree.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Pin name as the timer's patterns take it, brackets escaped
proc pin_name {iterm} {
  string map {[ \\[ ] \\]} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_centre {iterm} {
  set box [$iterm getBBox]
  list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# One buffer that drives the given pins, placed at x y; returns its odb instance
proc clock_buffer {cell pins x y name} {
  set inst [insert_buffer -buffer_cell $cell -load_pins [get_pins $pins] -location [list $x $y] \
    -buffer_name $name -net_name $name]
  return [$::block findInst [get_full_name $inst]]
}

# A chain of count buffers ahead of the given pins, placed at x y
proc delay_chain {count pins x y name} {
  for {set i 0} {$i < $count} {incr i} {
    set inst [clock_buffer $::delay_cell $pins $x $y $name]
    set pins [pin_name [$inst findITerm A]]
  }
  return $pins
}

# Tile array
# The vertical channels are counted from the west.
set tiles [tile_instances]
set tile_width [um [[[lindex $tiles 0] getMaster] getWidth]]
set xs [lsort -real -unique [lmap inst $tiles { um [[$inst getBBox] xMin] }]]
set channels {}
for {set column 0} {$column < 3} {incr column} {
  set left [expr {[lindex $xs $column] + $tile_width}]
  lappend channels [expr {($left + [lindex $xs [expr {$column + 1}]]) / 2}]
}
set tile_pins [lmap inst $tiles { $inst findITerm clk }]

# Nets found from the tiles back to the clock port
set array_net [[lindex $tile_pins 0] getNet]
set root_gate [net_driver $array_net]
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
if {[[$root_gate findITerm CLK] getNet] ne $clk_net} {
  error "the array gate [$root_gate getName] is not on the clock port's net"
}
lassign [pin_centre [$root_gate findITerm CLK]] root_x root_y
puts "clock: root gate [$root_gate getName] at [format {%.2f %.2f} $root_x $root_y]"

set tree_cell BUFx16f_ASAP7_75t_L
set delay_cell BUFx4_ASAP7_75t_L

# Trunk
# From the pin at the middle of the north edge down the centre channel to the
# root, a buffer about every 90 um, inserted from the root upwards so that
# each new one drives the last.
set pin_y [um [[[lindex [$clk_port getBPins] 0] getBBox] yMin]]
set trunk_count [expr {max(1, int(ceil(($pin_y - $root_y) / 90.0)))}]
for {set i 0} {$i < $trunk_count} {incr i} {
  set y [expr {$root_y + 3.0 + $i * ($pin_y - 3.0 - $root_y) / $trunk_count}]
  insert_buffer -buffer_cell $tree_cell -net [get_nets [$clk_net getName]] \
    -location [list [lindex $channels 1] $y] -buffer_name clk_trunk -net_name clk_trunk
}
set root_net [[$root_gate findITerm CLK] getNet]

# Free-running branch
# Every load of the root net but the array gate (the local gates of the skid
# buffers, FIFO, configuration copy and status, the stall flop's gate and the
# synchronizers) hangs behind one buffer beside the gate.
set free_loads {}
foreach iterm [$root_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] eq $root_gate} continue
  lappend free_loads [pin_name $iterm]
}
set free_buffer [clock_buffer $tree_cell $free_loads [expr {$root_x + 2.0}] $root_y clk_free]
set free_net [[$free_buffer findITerm Y] getNet]

# H-tree to the tile clock pins
# Each level halves the tiles: east and west halves from the centre channel,
# then north and south quarters in the outer vertical channels, then one leaf
# buffer above each tile's clock pin. Every leaf is the same way from the
# root, so the tiles see the same arrival to within the wire's variation.
set pin_ys [lsort -real -decreasing -unique [lmap iterm $tile_pins { lindex [pin_centre $iterm] 1 }]]
set middle_y [expr {([lindex $pin_ys 0] + [lindex $pin_ys 3]) / 2}]
set htree_root [clock_buffer $tree_cell [lmap iterm $tile_pins { pin_name $iterm }] [lindex $channels 1] $middle_y clk_htree]
foreach half {west east} channel [list [lindex $channels 0] [lindex $channels 2]] {
  set pins {}
  foreach iterm $tile_pins {
    set x [lindex [pin_centre $iterm] 0]
    if {($half eq "west") == ($x < [lindex $channels 1])} { lappend pins $iterm }
  }
  clock_buffer $tree_cell [lmap iterm $pins { pin_name $iterm }] $channel $middle_y clk_htree_$half
  foreach quarter {north south} {
    set quarter_pins {}
    foreach iterm $pins {
      set y [lindex [pin_centre $iterm] 1]
      if {($quarter eq "north") == ($y > $middle_y)} { lappend quarter_pins $iterm }
    }
    set ys [lsort -real -unique [lmap iterm $quarter_pins { lindex [pin_centre $iterm] 1 }]]
    set y [expr {([lindex $ys 0] + [lindex $ys end]) / 2}]
    clock_buffer $tree_cell [lmap iterm $quarter_pins { pin_name $iterm }] $channel $y clk_htree_${half}_$quarter
    foreach iterm $quarter_pins {
      lassign [pin_centre $iterm] x y
      clock_buffer $tree_cell [list [pin_name $iterm]] $x [expr {$y + 3.0}] clk_leaf
    }
  }
}

# Spare flops
# The spare flops join the array registers, whose tree already reaches every
# part of the die. On the free-running branch they made a die-wide tree with
# the synchronizers, which came out up to 62 ps after the mean arrival at SS
# and put a spare flop at a scan port over the port registers' window.
foreach iterm [$free_net getITerms] {
  if {[$iterm isOutputSignal] || ![string match spare_* [[$iterm getInst] getName]]} continue
  $iterm disconnect
  $iterm connect $array_net
}

# Gates and registers of the array net
# The array gate's own registers, the local gates behind it, and the few
# registers on the free-running net without a gate of their own each get a
# buffer beside the root, so that each group can be delayed apart.
set gate_pins {}
foreach iterm [$array_net getITerms] {
  if {![$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend gate_pins [pin_name $iterm]
  }
}
set array_gates [clock_buffer $tree_cell $gate_pins [expr {$root_x - 2.0}] $root_y clk_array_gates]
set register_pins {}
foreach iterm [$array_net getITerms] {
  if {[$iterm isOutputSignal] || [$iterm getInst] in [list $htree_root $array_gates]} continue
  lappend register_pins [pin_name $iterm]
}
set array_registers [clock_buffer $tree_cell $register_pins $root_x [expr {$root_y - 2.0}] clk_array_registers]
set lone_pins {}
foreach iterm [$free_net getITerms] {
  if {![$iterm isOutputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    lappend lone_pins [pin_name $iterm]
  }
}
set free_lone [clock_buffer $tree_cell $lone_pins [expr {$root_x + 4.0}] $root_y clk_free_lone]

# Register trees
# The tree builder works on the nets that hold registers or gates: those of
# the four buffers above, every local gate's net and pclk. The trunk and the
# H-tree are left as they are.
set register_nets [list [[[$array_registers findITerm Y] getNet] getName] [$free_net getName] \
  [[[$block findBTerm pclk] getNet] getName] [[[$array_gates findITerm Y] getNet] getName] \
  [[[$free_lone findITerm Y] getNet] getName]]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend register_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
detailed_placement
set_wire_rc -clock -layer M5
clock_tree_synthesis -clk_nets [get_nets $register_nets] -root_buf $tree_cell \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  {*}[run_hook clock_tree_options 30]
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# Register groups
# Each register belongs to the nearest gate or branch buffer above it: the
# array gate (array), the free-running buffer (free) or a local gate (by its
# name). The tiles form a group of their own, at each tile's pin arrival plus
# its own insertion.
proc group_of {net} {
  set start $net
  set group other
  while {$net ne "NULL"} {
    if {[dict exists $::group_cache $net]} {
      set group [dict get $::group_cache $net]
      break
    }
    set ports [$net getBTerms]
    if {[llength $ports]} {
      set group [expr {[[lindex $ports 0] getName] eq "pclk" ? "pclk" : "other"}]
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} break
    if {$driver eq $::array_registers} {
      set group array
      break
    }
    if {$driver eq $::free_lone} {
      set group free
      break
    }
    if {$driver in [list $::free_buffer $::array_gates $::root_gate]} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set group [$driver getName]
      break
    }
    if {![string match BUF* $master]} break
    set net [[$driver findITerm A] getNet]
  }
  dict set ::group_cache $start $group
  return $group
}

proc clock_arrivals {} {
  set ::group_cache [dict create]
  set found [dict create tiles {}]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $::tile_master} {
      set pin [get_pins [pin_name [$inst findITerm clk]]]
      set arrival [get_property $pin arrival_max_rise]
      dict lappend found tiles [expr {$arrival + [tile_insertion [get_property $pin slew_max_rise]]}]
      continue
    }
    if {![regexp {^(SDFH|DFF)} [$master getName]]} continue
    set clock_pin [$inst findITerm CLK]
    dict lappend found [group_of [$clock_pin getNet]] [get_property [get_pins [pin_name $clock_pin]] arrival_max_rise]
  }
  return $found
}

# The array or free branch above a local gate
proc parent_of {gate} {
  set net [[[$::block findInst $gate] findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || $driver eq $::free_buffer} { return free }
    if {$driver eq $::array_gates} { return array }
    set net [[$driver findITerm A] getNet]
  }
  return free
}

proc spread {label values stream} {
  puts $stream [format "%-52s %5d  mean %6.1f ps  min %6.1f  max %6.1f" $label [llength $values] \
    [mean $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

proc report_arrivals {arrivals {stream stdout} {groups 0}} {
  set branches [dict create tiles {} array {} free {} pclk {} other {}]
  dict for {group values} $arrivals {
    set branch [expr {[dict exists $branches $group] ? $group : [parent_of $group]}]
    dict lappend branches $branch {*}$values
  }
  set all {}
  foreach branch {tiles array free} {
    set values [dict get $branches $branch]
    lappend all {*}$values
    if {[llength $values]} { spread $branch $values $stream }
  }
  spread "clk, all" $all $stream
  puts $stream [format "clk window %.1f ps" [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  foreach branch {pclk other} {
    set values [dict get $branches $branch]
    if {[llength $values]} { spread $branch $values $stream }
  }
  if {$groups} {
    dict for {group values} $arrivals {
      spread $group $values $stream
    }
  }
}

# Pins at the start of a group, where its delay chain goes
proc group_entry {group} {
  switch $group {
    tiles {
      return [pin_name $::tiles_entry]
    }
    free {
      return [pin_name [$::free_lone findITerm A]]
    }
    array {
      return [pin_name [$::array_registers findITerm A]]
    }
    default {
      return [pin_name [[$::block findInst $group] findITerm CLK]]
    }
  }
}

# Aim of the balance
# Groups below the aim are brought up to it, and those above stay. The aim is
# the lowest that puts the mean over every clk register at 595 ps, but no
# more than 55 ps below the latest group, which with the spread inside the
# groups keeps every register in a window of about 90 ps.
proc balance_aim {arrivals means} {
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  set low [expr {$latest - 55.0}]
  set high $latest
  for {set i 0} {$i < 30} {incr i} {
    set aim [expr {($low + $high) / 2}]
    set total 0.0
    set count 0
    dict for {group value} $means {
      set size [llength [dict get $arrivals $group]]
      set total [expr {$total + $size * max($value, $aim)}]
      incr count $size
    }
    if {$total / $count < $::insertion_aim} {
      set low $aim
    } else {
      set high $aim
    }
  }
  return $high
}

# Balance
# Every group below the aim gets a chain of delay buffers at its own start:
# beside the root for the tiles, the array gate's own registers and the lone
# free-running registers, and beside each local gate for its registers. The
# aim is kept from the first round, and later rounds make up what the guess
# of 28 ps a buffer left.
set tiles_entry [$htree_root findITerm A]
set step 28.0
set insertion_aim 595.0
for {set round 0} {$round < 4} {incr round} {
  set arrivals [clock_arrivals]
  report_arrivals $arrivals
  set means [dict create]
  dict for {group values} $arrivals {
    if {$group ni {pclk other}} { dict set means $group [mean $values] }
  }
  if {!$round} {
    set aim [balance_aim $arrivals $means]
  }
  set added 0
  dict for {group value} $means {
    set count [expr {int(round(($aim - $value) / $step))}]
    if {$count < 1} continue
    set pins [group_entry $group]
    if {$group in {tiles array free}} {
      lassign [list [expr {$root_x - 3.0}] [expr {$root_y - 3.0}]] x y
    } else {
      lassign [pin_centre [[$block findInst $group] findITerm CLK]] x y
    }
    set head [delay_chain $count $pins $x $y clk_delay]
    set head_iterm [[$block findInst [lindex [split [string map {\\ {}} $head] /] 0]] findITerm A]
    if {$group eq "tiles"} { set tiles_entry $head_iterm }
    incr added $count
  }
  if {!$added} break
  detailed_placement
  estimate_parasitics -placement
}

# Insertion aim
# Where the balance leaves the mean short of 595 ps, the whole tree is
# delayed on the trunk, below the last trunk buffer.
proc clk_mean {arrivals} {
  set all {}
  dict for {group values} $arrivals {
    if {$group ni {pclk other}} { lappend all {*}$values }
  }
  mean $all
}
for {set round 0} {$round < 3} {incr round} {
  set arrivals [clock_arrivals]
  set count [expr {int(round(($insertion_aim - [clk_mean $arrivals]) / $step))}]
  if {$count < 1} break
  set root_net [[$root_gate findITerm CLK] getNet]
  set pins [lmap iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    pin_name $iterm
  }]
  delay_chain $count $pins [lindex $channels 1] [expr {$root_y + 6.0}] clk_delay
  detailed_placement
  estimate_parasitics -placement
}
set arrivals [clock_arrivals]
report_arrivals $arrivals

# Repair on the built tree
# The constraints are read again, so that the port budgets count from the
# mean arrival at the registers.
# The unread address bits apb_paddr[1:0] show as unconstrained endpoints
# once the delays refer to the tree, so the stage check comes first.
check_stage
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -skip_pin_swap -hold_margin 5
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
write_stage $build/clock/$design
report_stage $build/clock/reports
set arrivals [clock_arrivals]
set stream [open $build/clock/reports/insertion.txt w]
report_arrivals $arrivals $stream 1
close $stream
report_arrivals $arrivals
run_hook after_placement $build/clock/reports
