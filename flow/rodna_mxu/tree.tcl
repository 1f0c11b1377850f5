# Clock tree figures shared by the clock and final stages

# Insertion of the tiles' own trees
# The tile's view gives it as min_ and max_clock_tree_path against the slew
# at its clock pin, and we take the middle of the two at the slew seen there.
# A view without them (a placed tile) gets the planned 180 ps.
proc tree_path_table {text kind} {
  set pattern {timing_type\s*:\s*KIND_clock_tree_path\s*;\s*cell_rise\s*\((\w+)\)\s*\{\s*values\s*\(\s*"([^"]+)"}
  if {![regexp [string map [list KIND $kind] $pattern] $text -> template values]} {
    return {}
  }
  set pattern {lu_table_template\s*\(TEMPLATE\)\s*\{[^\}]*index_1\s*\(\s*"([^"]+)"}
  if {![regexp [string map [list TEMPLATE $template] $pattern] $text -> slews]} {
    set slews 0
  }
  list [split $slews ,] [split $values ,]
}

proc table_at {table slew} {
  lassign $table slews values
  if {[llength $values] == 1} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set x0 [lindex $slews [expr {$i - 1}]]
  set x1 [lindex $slews $i]
  set y0 [lindex $values [expr {$i - 1}]]
  set y1 [lindex $values $i]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}

proc tile_insertion {slew} {
  set tables {}
  if {[file exists $::tile_lib]} {
    set stream [open $::tile_lib]
    set text [read $stream]
    close $stream
    set tables [list [tree_path_table $text min] [tree_path_table $text max]]
  }
  if {[llength [lindex $tables 0]] && [llength [lindex $tables 1]]} {
    return [expr {([table_at [lindex $tables 0] $slew] + [table_at [lindex $tables 1] $slew]) / 2}]
  }
  puts "clock: the tile's view gives no insertion, the planned 180 ps stands in"
  return 180.0
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Flops of one tile, from its netlist
proc tile_flops {} {
  set stream [open $::env(TILE_NETLIST)]
  set count [regexp -all {\mSDFH[x0-9]+_ASAP7_75t_[A-Z]+\M} [read $stream]]
  close $stream
  return $count
}
