# Scan chains of the top, stitched by location after global placement
# Chains 0 to 14 leave their last tile chain (wired in the RTL) and run on
# through the top's own clk flops. Chain 15 holds the pclk flops alone.

# Clock port behind a net, through clock gates and buffers
proc scan_clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc scan_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops of one clock net after another, each net's north to south in bands,
# alternately west to east and back. Links between flops of one gate need no
# hold buffers for the skew between gates.
proc scan_serpentine {flops band} {
  set ordered {}
  foreach inst $flops {
    lassign [scan_centre $inst] x y
    set row [expr {-($y / $band)}]
    set clock [[[$inst findITerm CLK] getNet] getName]
    lappend ordered [list $inst $row [expr {$row % 2 ? -$x : $x}] $clock]
  }
  set ordered [lsort -integer -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set ordered [lsort -index 3 $ordered]
  lmap item $ordered { lindex $item 0 }
}

# Links the flops from the net start and ends on port out. A flop whose name
# matches end_avoid, or whose output is a port, never ends a chain.
proc scan_link {start flops out end_avoid} {
  set block [ord::get_db_block]
  set end [expr {[llength $flops] - 1}]
  while {$end > 0} {
    set inst [lindex $flops $end]
    set tail [[$inst findITerm QN] getNet]
    if {![scan_matches [$inst getName] $end_avoid] && ![llength [$tail getBTerms]]} break
    incr end -1
  }
  set flops [concat [lreplace $flops $end $end] [list [lindex $flops $end]]]
  set net $start
  foreach inst $flops {
    [$inst findITerm SI] disconnect
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  scan_drive_port $net [$block findBTerm $out]
}

proc top_scan_stitch {tile_chain_length end_avoid {band_um 1.08}} {
  set block [ord::get_db_block]
  set band [expr {round($band_um * [$block getDbUnitsPerMicron])}]
  set clk_chains 15

  # Top flops by clock
  set clk_flops {}
  set pclk_flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set port [scan_clock_port [[$inst findITerm CLK] getNet]]
    switch $port {
      clk { lappend clk_flops $inst }
      pclk { lappend pclk_flops $inst }
      default { error "scan: [$inst getName] is clocked by no port" }
    }
  }

  # Chain 15: pclk flops
  set in_net [[$block findBTerm "scan_in\[15\]"] getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in_15]
    [$block findBTerm "scan_in\[15\]"] connect $in_net
  }
  scan_link $in_net [scan_serpentine $pclk_flops $band] "scan_out\[15\]" $end_avoid
  puts "scan: chain 15 has [llength $pclk_flops] pclk flops"

  # Tile chains ahead of each top segment
  # Chain k passes tile chains 64k/15 to 64(k+1)/15 - 1, so it already holds
  # four or five of them. Each top flop goes to the chain that is shortest
  # at that moment, which evens out the lengths.
  set lengths {}
  set anchors {}
  set ends {}
  for {set k 0} {$k < $clk_chains} {incr k} {
    set first [expr {64 * $k / $clk_chains}]
    set last [expr {64 * ($k + 1) / $clk_chains - 1}]
    lappend lengths [expr {($last - $first + 1) * $tile_chain_length}]
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set driver ""
    foreach iterm [$port_net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { error "scan: scan_out\[$k\] has no tile chain behind it" }
    set box [$driver getBBox]
    lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend ends $driver
  }
  set quota [lrepeat $clk_chains 0]
  foreach inst $clk_flops {
    set shortest 0
    for {set k 1} {$k < $clk_chains} {incr k} {
      if {[lindex $lengths $k] < [lindex $lengths $shortest]} { set shortest $k }
    }
    lset lengths $shortest [expr {[lindex $lengths $shortest] + 1}]
    lset quota $shortest [expr {[lindex $quota $shortest] + 1}]
  }

  # Top flops to chains
  # Nearest first: every pair of flop and chain end is taken by distance, and
  # a flop joins the chain if that still has room.
  set pairs {}
  foreach inst $clk_flops {
    lassign [scan_centre $inst] x y
    for {set k 0} {$k < $clk_chains} {incr k} {
      lassign [lindex $anchors $k] ax ay
      lappend pairs [list [expr {abs($x - $ax) + abs($y - $ay)}] $inst $k]
    }
  }
  set members [lrepeat $clk_chains {}]
  set taken [dict create]
  foreach pair [lsort -integer -index 0 $pairs] {
    lassign $pair distance inst k
    if {[dict exists $taken $inst] || [llength [lindex $members $k]] >= [lindex $quota $k]} continue
    dict set taken $inst $k
    lset members $k [concat [lindex $members $k] [list $inst]]
  }

  for {set k 0} {$k < $clk_chains} {incr k} {
    set flops [lindex $members $k]
    if {![llength $flops]} {
      puts "scan: chain $k ends on its tile chain, [lindex $lengths $k] flops"
      continue
    }
    set port_net [[$block findBTerm "scan_out\[$k\]"] getNet]
    set tile_end [lindex $ends $k]
    set start [odb::dbNet_create $block scan_tile_end_$k]
    $tile_end disconnect
    $tile_end connect $start
    scan_link $start [scan_serpentine $flops $band] "scan_out\[$k\]" $end_avoid
    puts "scan: chain $k has [lindex $lengths $k] flops, [llength $flops] of them in the top"
  }
}

# Flops in one chain of the tile, from its netlist
proc tile_chain_length {netlist chains} {
  if {![file exists $netlist]} {
    puts "scan: no tile netlist at $netlist, chains are evened out over the top's flops alone"
    return 0
  }
  set stream [open $netlist]
  set count [regexp -all {\mSDFH[x0-9]+_ASAP7_75t_[A-Z]+\M} [read $stream]]
  close $stream
  expr {$count / $chains}
}
