# Picture of the routed top, read from its DEF

source flow/lib.tcl

foreach lef [kit_lef {LVT RVT SLVT}] {
  read_lef $lef
}
read_lef $::env(TILE_LEF)
read_def $::env(IMAGE_DEF)

# Cells, tiles and signal wires, without the supply mesh and fill
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

# The whole die, given as an area: without one the picture is not written
set block [ord::get_db_block]
set die [$block getDieArea]
set scale [expr {1.0 / [$block getDbUnitsPerMicron]}]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {$value * $scale} }]
save_image -area $area -width 800 $::env(IMAGE_FILE)
