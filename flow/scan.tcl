# Scan insertion by odb: flops become scan flops after the floorplan, and the
# chains are stitched by place after the first global placement.

# Each DFFHQN becomes the SDFH of the same drive and flavour under its own
# name, with its scan enable on the enable port. SDFH has only QN, like the
# flop that it replaces, so each chain inverts at every stage. Flops whose
# names match a pattern of exempt (reset synchronizers) stay as they are.
proc scan_swap {enable {exempt {}}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^DFFHQNx([0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> drive flavour]} continue
    set name [$inst getName]
    if {[scan_matches $name $exempt]} continue
    $inst rename $name.plain
    set twin [odb::dbInst_create $block [$db findMaster SDFHx$drive$flavour] $name]
    foreach pin {CLK D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$twin findITerm $pin] connect $net
      }
    }
    [$twin findITerm SE] connect $enable_net
    scan_loop $twin
    odb::dbInst_destroy $inst
    incr count
  }

  foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]] && ![scan_matches [$inst getName] $exempt]} {
      error "scan: [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
    }
  }
  puts "scan: $count flops swapped"
}

# Until the chains are stitched, each flop shifts its own output, so that no
# scan input is left open.
proc scan_loop {inst} {
  set net [[$inst findITerm QN] getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName].scan]
    [$inst findITerm QN] connect $net
  }
  [$inst findITerm SI] connect $net
}

# Chains of equal length, one for each vertical stripe of the core, from
# scan_in[k] at the north edge down to scan_out[k] at the south edge. Within a
# stripe the flops are taken in bands of band_um from north to south, left to
# right and back. A flop whose name matches a pattern of end_avoid (the first
# stage of a synchronizer) never ends a chain.
proc scan_stitch {chains in_port out_port {band_um 1.08} {end_avoid {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($band_um * $dbu)}]

  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -index 1 $flops]
  set total [llength $flops]

  for {set k 0} {$k < $chains} {incr k} {
    set first [expr {$k * $total / $chains}]
    set last [expr {($k + 1) * $total / $chains - 1}]
    set ordered {}
    foreach flop [lrange $flops $first $last] {
      lassign $flop inst x y
      set row [expr {-($y / $band)}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend ordered [list $inst $row $along]
    }
    set ordered [lsort -integer -index 2 $ordered]
    set ordered [lsort -integer -index 1 $ordered]
    set chain [lmap item $ordered { lindex $item 0 }]

    set end [expr {[llength $chain] - 1}]
    while {$end > 0 && [scan_matches [[lindex $chain $end] getName] $end_avoid]} {
      incr end -1
    }
    set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]

    set net [[$block findBTerm $in_port\[$k\]] getNet]
    foreach inst $chain {
      [$inst findITerm SI] disconnect
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    scan_drive_port $net [$block findBTerm $out_port\[$k\]]
    puts "scan: chain $k has [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
  }
}

proc scan_matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The port's own net takes over the loads of the chain's last net, and the tie
# cell that held the port low goes.
proc scan_drive_port {net bterm} {
  set port_net [$bterm getNet]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    } else {
      error "scan: [$bterm getName] is driven by [$inst getName]"
    }
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $port_net
  }
  foreach other [$net getBTerms] {
    error "scan: the chain's last net also reaches port [$other getName]"
  }
  odb::dbNet_destroy $net
}
