# mxu_tile floorplan

source flow/mxu_tile/setup.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Core size
# The core holds the synthesized cells at 58%, with each flop counted at the
# size of the scan flop that replaces it.
set utilization 0.58
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  regsub {^DFFHQN(x[0-9]+_)} [$master getName] {SDFH\1} name
  set master [$db findMaster $name]
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set site [[$db findMaster $kit_tap] getSite]
set row_height [expr {double([$site getHeight]) / $dbu}]
set rows [expr {int(ceil(sqrt($area / $utilization) / $row_height))}]
set core [expr {$rows * $row_height}]
puts "floorplan: cell area [format %.1f $area] um2, $rows rows, core side [format %.3f $core] um"

# A margin of four rows around the core keeps the grid off the pins
set margin [expr {4 * $row_height}]
set die [expr {$core + 2 * $margin}]
initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die $die] \
  -core_area [list $margin $margin [expr {$margin + $core}] [expr {$margin + $core}]]
source $kit_dir/openRoad/make_tracks.tcl

# Pins
# Operands and controls come in on the north edge and the drained row leaves
# on the south edge. Each MAC column's B operand and outputs sit above and
# below that column's quarter of the tile, so the placer lays the columns out
# side by side. Scan chain k runs down stripe k, from its input at the north
# edge to its output at the south edge.
set die_top [expr {[[$block getDieArea] yMax] / double($dbu)}]
place_pin -pin_name clk -layer M5 -location [list [expr {$die / 2}] $die_top] -force_to_die_boundary

proc bits {port first count} {
  set names {}
  for {set bit $first} {$bit < $first + $count} {incr bit} {
    lappend names [get_full_name [get_ports $port\[$bit\]]]
  }
  return $names
}

proc span {edge index parts} {
  set step [expr {$::die / $parts}]
  format "%s:%.3f-%.3f" $edge [expr {$index * $step}] [expr {($index + 1) * $step}]
}

set columns [expr {[llength [get_ports b_mant*]] / 16}]
for {set column 0} {$column < $columns} {incr column} {
  set_io_pin_constraint -pin_names [bits b_mant [expr {16 * $column}] 16] -region [span top $column $columns]
  set_io_pin_constraint -pin_names [bits out_mant [expr {32 * $column}] 32] -region [span bottom $column $columns]
}

set chains [llength [get_ports scan_in*]]
for {set chain 0} {$chain < $chains} {incr chain} {
  set_io_pin_constraint -pin_names scan_in\[$chain\] -region [span top $chain $chains]
  set_io_pin_constraint -pin_names scan_out\[$chain\] -region [span bottom $chain $chains]
}

set north {}
foreach port [all_inputs -no_clocks] {
  set name [get_full_name $port]
  if {![string match b_mant* $name] && ![string match scan_in* $name]} { lappend north $name }
}
set south {}
foreach port [all_outputs] {
  set name [get_full_name $port]
  if {![string match out_mant* $name] && ![string match scan_out* $name]} { lappend south $name }
}
set_io_pin_constraint -pin_names $north -region top:*
set_io_pin_constraint -pin_names $south -region bottom:*
place_pins -hor_layers M4 -ver_layers M5

# Scan flops
scan_swap scan_en

# Taps
tapcell -distance 25 -tapcell_master $kit_tap -endcap_master $kit_tap

# Power grid
source flow/mxu_tile/pdn.tcl

check_stage
write_stage $build/floorplan/$design
report_stage $build/floorplan/reports
