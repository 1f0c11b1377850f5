# Spare cells for metal-only changes
#
# Spares are added after global placement, before the chains are stitched.
# Each group is a tie cell and one cell of each kind in spare_kinds, side by
# side in one row and fixed there, with every logic input on the tie cell's
# output. The gates and the tie cell are dont_touch, so no repair sizes,
# buffers or removes them. The flop is left free, because the tree builder
# stops on a dont_touch sink; it takes the root clock, the scan enable and
# a place in a chain like any other register.

# Two inverters and the AOI22 make a 2:1 multiplexer, which the kit lacks.
set spare_kinds {INV INV BUF NAND2 NOR2 AOI21 OAI21 AOI22 OAI22 XOR2 SDFH}
set spare_tie TIELO

# Smallest whole-drive cell of a kind in one flavour
proc spare_master {kind flavour} {
  set tag [dict get {LVT L RVT R SLVT SL} $flavour]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_$tag\$" [$master getName]]} continue
      if {$best eq "" || [$master getWidth] < [$best getWidth]} {
        set best $master
      }
    }
  }
  if {$best eq ""} {
    error "spares: no $kind cell in $flavour"
  }
  return $best
}

# Free stretches of each row, between fixed cells and blockages:
# a list of {y x0 x1 orient} in database units
proc spare_free_rows {} {
  set block [ord::get_db_block]
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isFixed]} continue
    set box [$inst getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  set free {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set y0 [$box yMin]
    set y1 [$box yMax]
    set cuts {}
    foreach item $taken {
      lassign $item x0 by0 x1 by1
      if {$by1 <= $y0 || $by0 >= $y1 || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
      lappend cuts [list $x0 $x1]
    }
    set x [$box xMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut x0 x1
      if {$x0 > $x} {
        lappend free [list $y0 $x $x0 [$row getOrient] [$row getSpacing] [$box xMin]]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < [$box xMax]} {
      lappend free [list $y0 $x [$box xMax] [$row getOrient] [$row getSpacing] [$box xMin]]
    }
  }
  return $free
}

# The free spot for a group of the given width nearest to x y, or "" if
# there is none within the box x0 y0 x1 y1
proc spare_spot {free width x y box} {
  lassign $box bx0 by0 bx1 by1
  set best ""
  set best_distance 0
  foreach stretch $free {
    lassign $stretch row_y x0 x1 orient spacing origin
    if {$row_y < $by0 || $row_y >= $by1} continue
    set lo [expr {max($x0, $bx0)}]
    set hi [expr {min($x1, $bx1) - $width}]
    set lo [expr {$origin + int(ceil(double($lo - $origin) / $spacing)) * $spacing}]
    set hi [expr {$origin + int(floor(double($hi - $origin) / $spacing)) * $spacing}]
    if {$hi < $lo} continue
    set want [expr {$origin + int(round(double($x - $width / 2 - $origin) / $spacing)) * $spacing}]
    set spot_x [expr {min(max($want, $lo), $hi)}]
    set distance [expr {abs($spot_x + $width / 2 - $x) + abs($row_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best [list $spot_x $row_y $orient]
      set best_distance $distance
    }
  }
  return $best
}

# One spot near the middle of each cell of a grid over the core, where a
# group fits
proc spare_grid {free width core columns rows pitch_x pitch_y} {
  set spots {}
  for {set j 0} {$j < $rows} {incr j} {
    for {set i 0} {$i < $columns} {incr i} {
      set x0 [expr {[$core xMin] + $i * $pitch_x}]
      set y0 [expr {[$core yMin] + $j * $pitch_y}]
      set box [list $x0 $y0 [expr {min($x0 + $pitch_x, [$core xMax])}] [expr {min($y0 + $pitch_y, [$core yMax])}]]
      set spot [spare_spot $free $width [expr {$x0 + $pitch_x / 2}] [expr {$y0 + $pitch_y / 2}] $box]
      if {$spot ne ""} { lappend spots $spot }
    }
  }
  return $spots
}

# Takes a placed stretch out of the free list
proc spare_take {free x0 x1 y} {
  set result {}
  foreach stretch $free {
    lassign $stretch row_y sx0 sx1 orient spacing origin
    if {$row_y != $y || $x1 <= $sx0 || $x0 >= $sx1} {
      lappend result $stretch
      continue
    }
    if {$x0 > $sx0} { lappend result [list $row_y $sx0 $x0 $orient $spacing $origin] }
    if {$x1 < $sx1} { lappend result [list $row_y $x1 $sx1 $orient $spacing $origin] }
  }
  return $result
}

# Adds about count groups, one in each square of a grid over the core that
# has room for one, so that they spread evenly over the free rows. With
# columns given, the grid is that many columns by count / columns rows
# instead. Returns the number of cells added.
proc insert_spares {count flavour clock_net enable_net {columns 0}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set masters [lmap kind $::spare_kinds { spare_master $kind $flavour }]
  set tie [spare_master $::spare_tie $flavour]
  set width [$tie getWidth]
  foreach master $masters {
    incr width [$master getWidth]
  }

  # Grid pitch
  # The smallest square pitch whose squares with room number no more than
  # count, unless the columns are given
  set core [$block getCoreArea]
  set free [spare_free_rows]
  if {$columns} {
    set rows [expr {$count / $columns}]
    set pitch_x [expr {[$core dx] / $columns}]
    set pitch_y [expr {[$core dy] / $rows}]
    set spots [spare_grid $free $width $core $columns $rows $pitch_x $pitch_y]
    set pitch [expr {min($pitch_x, $pitch_y)}]
  } else {
    set pitch [expr {int(sqrt(double([$core dx]) * [$core dy] / $count) / 2)}]
    while 1 {
      set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
      set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
      set spots [spare_grid $free $width $core $columns $rows $pitch $pitch]
      if {[llength $spots] <= $count} break
      set pitch [expr {int($pitch * 1.05)}]
    }
  }

  # Groups
  set added 0
  set group 0
  foreach spot $spots {
    lassign $spot x y orient
    set free [spare_take $free $x [expr {$x + $width}] $y]
    set tie_inst [odb::dbInst_create $block $tie "spare_${group}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${group}_low"]
    foreach term [$tie getMTerms] {
      if {[$term getIoType] eq "OUTPUT"} { [$tie_inst findITerm [$term getName]] connect $tie_net }
    }
    set cells [list $tie_inst]
    set kind 0
    foreach master $masters {
      set inst [odb::dbInst_create $block $master "spare_${group}_[incr kind]_[string tolower [lindex $::spare_kinds [expr {$kind - 1}]]]"]
      foreach term [$master getMTerms] {
        if {[$term getSigType] ni {SIGNAL CLOCK} || [$term getIoType] ne "INPUT"} continue
        set iterm [$inst findITerm [$term getName]]
        switch [$term getName] {
          CLK { $iterm connect $clock_net }
          SE { $iterm connect $enable_net }
          SI { }
          default { $iterm connect $tie_net }
        }
      }
      if {[string match SDF* [$master getName]]} {
        scan_loop $inst
      } else {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
    $tie_inst setDoNotTouch 1
    $tie_net setDoNotTouch 1

    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      incr x [[$inst getMaster] getWidth]
    }
    incr added [llength $cells]
    incr group
  }
  global_connect
  puts "spares: $added cells in $group groups of [llength $cells], grid pitch [format %.2f [expr {double($pitch) / [$block getDbUnitsPerMicron]}]] um"
  return $added
}
