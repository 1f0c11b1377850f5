# rodna_mxu power grid: M1 and M2 rails and M5 straps where the top has rows,
# an M8 and M9 mesh over the whole macro, and via stacks from M9 to the
# tiles' M6 pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

# Straps
# The M5 pairs repeat a whole number of times in the tile pitch, about every
# 4.3 um and on the M5 tracks, with one pair at the middle of each vertical
# channel. M8 and M9 form the mesh, whose M9 straps are the macro's supply pins.
set m5_width 0.12
set m5_spacing 0.072
set steps [expr {round($pitch_x * $dbu / $m5_pitch)}]
set parts 1
for {set n 1} {$n <= $steps} {incr n} {
  if {$steps % $n == 0 && abs($pitch_x / $n - 4.32) < abs($pitch_x / $parts - 4.32)} {
    set parts $n
  }
}
set m5_step [expr {$pitch_x / $parts}]
set pair_centre [expr {[tile_x 0] + $tile_width + ($pitch_x - $tile_width) / 2}]
set m5_offset [expr {fmod($pair_centre - $m5_width - $m5_spacing / 2 - $core_x0, $m5_step)}]
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_step -offset $m5_offset
add_pdn_stripe -grid top -layer M8 -width 0.64 -spacing 0.5 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 0.64 -spacing 0.5 -pitch 21.6 -offset 4.0

# Default via arrays break the deck's cut spacing on V6 and V8, so the
# stacks through M6 and M7 and the M8 to M9 vias get a wider cut pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Only the via stacks under the M9 straps cross M7 over a tile, so the rest of
# its M7 tracks stay free for the column buses and drain lanes.
define_pdn_grid -name tiles -macro -cells $tile_master -halo $halo -voltage_domains CORE
add_pdn_connect -grid tiles -layers {M6 M9} -cut_pitch {0.34 0.08}

pdngen
