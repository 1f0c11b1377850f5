# rodna_mxu floorplan

source flow/rodna_mxu/setup.tcl
source flow/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} { expr {double($value) / $::dbu} }
proc dbu {value} { expr {int(round($value * $::dbu))} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

# Placement grid
# Tile corners sit on a site and on an M5 track, so the tiles' north and south
# pins line up with the top's M5 tracks.
set tiles [tile_instances]
set master [[lindex $tiles 0] getMaster]
set tile_width [um [$master getWidth]]
set tile_height [um [$master getHeight]]
set site [[$db findMaster $kit_tap] getSite]
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set m5_pitch [[$tech findLayer M5] getPitch]
set common [$site getWidth]
for {set rest $m5_pitch} {$rest} {} {
  lassign [list $rest [expr {$common % $rest}]] common rest
}
set grid_x [um [expr {[$site getWidth] * $m5_pitch / $common}]]
set grid_y $row_height

# Tile array
# Four rows of four at the tile side plus a channel of at most 12 um, with the
# pitch rounded down onto the grid. Row 0 is the north row.
set channel 12.0
set pitch_x [snap_down [expr {$tile_width + $channel}] $grid_x]
set pitch_y [snap_down [expr {$tile_height + $channel}] $grid_y]
set array_width [expr {3 * $pitch_x + $tile_width}]
set array_height [expr {3 * $pitch_y + $tile_height}]

# Strips around the array
# The north strip carries the four B column buses east from the issue stage,
# and the south strip the four drain lanes east to the drain normalize, so
# each must hold four times the tile's north B pins or south output pins at
# the east or west end. On M4 and M6 together we plan for 60% of the tracks.
# The outline is 1.1 wide to 1 tall, and the extra width is split evenly
# between the west and east strips, so that the middle of the north edge lies
# over the centre channel where the clock root is.
set b_pins 0
set out_pins 0
foreach term [$master getMTerms] {
  set name [$term getName]
  if {[string match b_mant* $name]} { incr b_pins }
  if {[$term getIoType] eq "OUTPUT" && ![string match scan_out* $name]} { incr out_pins }
}
set tracks_per_um [expr {$dbu / double([[$tech findLayer M4] getPitch]) + $dbu / double([[$tech findLayer M6] getPitch])}]
set track_use 0.6
set north_strip [snap_up [expr {4 * $b_pins / ($tracks_per_um * $track_use)}] $grid_y]
set south_strip [snap_up [expr {4 * $out_pins / ($tracks_per_um * $track_use)}] $grid_y]
puts [format "floorplan: %d B wires north, %d lane wires south, %.1f tracks per um on M4 and M6" \
  [expr {4 * $b_pins}] [expr {4 * $out_pins}] $tracks_per_um]
set margin_x [snap_up 1.0 $grid_x]
set margin_y [snap_up 1.0 $grid_y]
set core_height [expr {$north_strip + $array_height + $south_strip}]
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {round(1.1 * $die_height / $grid_x) * $grid_x}]
set core_width [expr {$die_width - 2 * $margin_x}]
set west_strip [snap_down [expr {($core_width - $array_width) / 2}] $grid_x]
set east_strip [expr {$core_width - $array_width - $west_strip}]

initialize_floorplan -site [$site getName] \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $kit_dir/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$margin_x + $core_width}]
set core_y1 [expr {$margin_y + $core_height}]
set array_x0 [expr {$core_x0 + $west_strip}]
set array_y0 [expr {$core_y0 + $south_strip}]
set array_x1 [expr {$array_x0 + $array_width}]
set array_y1 [expr {$array_y0 + $array_height}]
puts [format "floorplan: die %.3f x %.3f um, ratio %.4f, tile %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $tile_width $tile_height]
puts [format "floorplan: pitch %.3f x %.3f um, channels %.3f x %.3f um" \
  $pitch_x $pitch_y [expr {$pitch_x - $tile_width}] [expr {$pitch_y - $tile_height}]]
puts [format "floorplan: strips west %.3f, east %.3f, north %.3f, south %.3f um" \
  $west_strip $east_strip $north_strip $south_strip]

# Scan flops
# Swapped before the regions are made, since each swap makes a new instance.
scan_swap scan_en {u_core_reset_sync.* u_apb_reset_sync.* u_apb_pin_reset_sync.* u_apb_domain_reset_sync.*}

# Tiles
# Instances are found by master and placed by the row and column indices of
# their generate blocks.
proc tile_x {column} { expr {$::array_x0 + $column * $::pitch_x} }
proc tile_y {row} { expr {$::array_y0 + (3 - $row) * $::pitch_y} }

set placed 0
foreach inst $tiles {
  if {![regexp {(\d+)\D+(\d+)} [$inst getName] -> row column]} {
    error "no row and column index in [$inst getName]"
  }
  $inst setOrient R0
  $inst setLocation [dbu [tile_x $column]] [dbu [tile_y $row]]
  $inst setPlacementStatus FIRM
  incr placed
}
if {$placed != 16} {
  error "expected 16 tiles, found $placed"
}

# Rows and taps
# Rows keep 2 um from the tiles. The channel rows are too short for the stock
# tap insertion, which drops row pieces that it gives no tap, so every row
# gets its taps here: one at each end and one every 40 um between, which keeps
# each cell within 20 um of a tap in its own row.
set halo 2.0
cut_rows -halo_width_x $halo -halo_width_y $halo

set tap [$db findMaster $kit_tap]
set tap_step [dbu 40.0]
set taps 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set spacing [$row getSpacing]
  set first [$box xMin]
  set last [expr {[$box xMax] - [$tap getWidth]}]
  set spots [list $first]
  for {set x [expr {$first + $tap_step}]} {$x < $last - $tap_step / 2} {incr x $tap_step} {
    lappend spots [expr {$first + ($x - $first) / $spacing * $spacing}]
  }
  if {$last > $first} {
    lappend spots $last
  }
  foreach x $spots {
    set cell [odb::dbInst_create $block $tap "TAP_[incr taps]"]
    $cell setOrient [$row getOrient]
    $cell setLocation $x [$box yMin]
    $cell setPlacementStatus LOCKED
    $cell setSourceType DIST
  }
}
puts "floorplan: $taps taps in [llength [$block getRows]] rows"

# Routing over the tiles
# The top routes only on M7 over a tile. M5 stays open along the north and
# south edges, where the tile's pins are reached from the channels.
set pin_low 0
set pin_high [$master getHeight]
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach mpin [$term getMPins] {
    set box [$mpin getBBox]
    if {[$box yMin] > [$master getHeight] / 2} {
      set pin_high [expr {min($pin_high, [$box yMin])}]
    } else {
      set pin_low [expr {max($pin_low, [$box yMax])}]
    }
  }
}
set keep_clear [dbu 0.2]
foreach inst $tiles {
  set box [$inst getBBox]
  foreach name {M2 M3 M4 M5 M6} {
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$name eq "M5"} {
      set y0 [expr {[$box yMin] + $pin_low + $keep_clear}]
      set y1 [expr {[$box yMin] + $pin_high - $keep_clear}]
    }
    odb::dbObstruction_create $block [$tech findLayer $name] [$box xMin] $y0 [$box xMax] $y1
  }
}

# Clock root
# The root gate sits at the centre channel crossing, from where the array
# clock reaches the 16 tile clock pins through the channels.
set centre_x [expr {[tile_x 1] + $tile_width + ($pitch_x - $tile_width) / 2}]
set centre_y [expr {[tile_y 2] + $tile_height + ($pitch_y - $tile_height) / 2}]
set root [$block findInst u_array_ctrl.u_root_gate.u_icg]
if {$root eq "NULL"} {
  error "no root clock gate"
}
set root_x [expr {$core_x0 + [snap_down [expr {$centre_x - $core_x0}] $site_width]}]
set root_y [expr {$core_y0 + [snap_down [expr {$centre_y - $core_y0}] $row_height]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] == [dbu $root_y] && [$box xMin] <= [dbu $root_x] && [dbu $root_x] < [$box xMax]} {
    $root setOrient [$row getOrient]
  }
}
$root setLocation [dbu $root_x] [dbu $root_y]
$root setPlacementStatus FIRM

# Regions
# Each unit's cells are held in its strip by name, fixed cells aside. The A
# row registers sit at the west end of the channel above their tile row, the
# B column registers above their tile column and the drain lanes below it.
# The drain normalize takes the south end of the east strip, where the lanes
# arrive, and the output FIFO the rest. Control and APB take the north strip
# over the centre channel, where the clock root is. The placer keeps other
# cells out of a region, so a band along the die's edge stays free for the
# port buffers, and the lower half of the south strip for the repeaters of
# the lanes.
proc fence {name box patterns} {
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
  set group [odb::dbGroup_create $region $name]
  set count 0
  foreach inst [$::block getInsts] {
    if {[$inst isFixed]} continue
    set plain [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {[string match $pattern $plain]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  if {!$count} {
    error "region $name: no instance matches $patterns"
  }
  puts "floorplan: region $name holds $count cells"
}

set mouth 8.0
set band 4.0
set north_y0 [expr {$array_y1 + $halo}]
set south_y1 [expr {$array_y0 - $halo}]
set east_x0 [expr {$array_x1 + $halo}]
set west_x1 [expr {$array_x0 - $halo - $mouth}]
set edge_x0 [expr {$core_x0 + $band}]
set edge_x1 [expr {$core_x1 - $band}]
set edge_y0 [expr {$core_y0 + $band}]
set edge_y1 [expr {$core_y1 - $band}]

fence west [list $edge_x0 $edge_y0 $west_x1 $edge_y1] {u_skid_a.* u_skid_b.* u_issue.*}
set drain_y1 [expr {$array_y0 + $pitch_y}]
fence drain [list $east_x0 $edge_y0 $edge_x1 $drain_y1] {u_normalize.* u_drain_track.*}
fence fifo [list $east_x0 $drain_y1 $edge_x1 $edge_y1] {u_out_fifo.*}
for {set row 0} {$row < 4} {incr row} {
  set y0 [expr {[tile_y $row] + $tile_height + $halo}]
  set y1 [expr {$row ? [tile_y [expr {$row - 1}]] - $halo : $edge_y1}]
  fence row_$row [list $west_x1 $y0 [expr {$array_x0 + $mouth}] $y1] [list "gen_dist_a\\\[$row\\\].*"]
}
for {set column 0} {$column < 4} {incr column} {
  set x0 [tile_x $column]
  fence column_$column [list [expr {$x0 + 0.2 * $tile_width}] $north_y0 [expr {$x0 + 0.8 * $tile_width}] $edge_y1] \
    [list "gen_dist_b\\\[$column\\\].*"]
  fence lane_$column [list [expr {$x0 + 0.1 * $tile_width}] [expr {($core_y0 + $south_y1) / 2}] [expr {$x0 + 0.9 * $tile_width}] $south_y1] \
    [list "gen_lane\\\[$column\\\].*"]
}
fence control [list [expr {[tile_x 1] + 0.8 * $tile_width}] $north_y0 [expr {[tile_x 2] + 0.2 * $tile_width}] $edge_y1] \
  {u_apb_regs.* u_status.* u_cfg_copy.* u_array_ctrl.* u_core_reset_sync.* u_apb_reset_sync.* u_apb_pin_reset_sync.*
   u_apb_domain_reset_sync.*}

# Logic of each region
# Synthesis keeps the unit in the names of registers alone, so each gate is
# given to a region by where it leads: a gate whose outputs reach, through
# other gates, the registers of one region only joins that region. A gate
# that reaches no register (the drivers of the output ports) is given to the
# region whose registers alone feed it. Without this the drain shifters were
# placed along the south strip and the FIFO's port drivers in the channels.
proc cone {direction} {
  set reach [dict create]
  foreach group [$::block getGroups] {
    set todo [$group getInsts]
    set seen [dict create]
    while {[llength $todo]} {
      set next {}
      foreach inst $todo {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] eq "NULL"} continue
          if {$direction eq "back" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
          foreach other [[$iterm getNet] getITerms] {
            if {$direction eq "back" ? ![$other isOutputSignal] : ![$other isInputSignal]} continue
            set neighbour [$other getInst]
            if {[dict exists $seen $neighbour]} continue
            dict set seen $neighbour 1
            set master [$neighbour getMaster]
            if {[$master isBlock] || [$neighbour isFixed] || [regexp {^(SDFH|DFF|ICG)} [$master getName]]} continue
            lappend next $neighbour
            dict lappend reach $neighbour [$group getName]
          }
        }
      }
      set todo $next
    }
  }
  return $reach
}

set leads [cone back]
set fed [cone forward]
set joined 0
foreach reach [list $leads $fed] {
  dict for {inst regions} $reach {
    if {[llength [lsort -unique $regions]] != 1 || [$inst getGroup] ne "NULL"} continue
    if {$reach eq $fed && [dict exists $leads $inst]} continue
    [$block findGroup [lindex $regions 0]] addInst $inst
    incr joined
  }
}
puts "floorplan: $joined gates joined the region of their registers"

# Pins
# Operands on the west edge, results on the east, APB, clocks and resets on
# the north with clk over the centre channel, scan on the south.
place_pin -pin_name clk -layer M5 -location [list $centre_x $die_height] -force_to_die_boundary
set_io_pin_constraint -region left:* -pin_names [get_ports {opa_* opb_*}]
set_io_pin_constraint -region right:* -pin_names [get_ports {res_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {pclk rst_n preset_n apb_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_*}]
place_pins -hor_layers {M4 M6} -ver_layers {M5 M7} -corner_avoidance 2.0

# Power grid
source flow/rodna_mxu/pdn.tcl

check_stage
write_stage $build/floorplan/$design
report_stage $build/floorplan/reports
