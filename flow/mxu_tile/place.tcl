# mxu_tile placement, in two steps that make runs apart: global placement with
# the scan chains, then repair and detailed placement

if {$::env(PLACE_STEP) eq "global"} {
  set from_stage floorplan/mxu_tile
  source flow/mxu_tile/setup.tcl
  source flow/scan.tcl

  # The target density leaves room for the scan enable tree and repair.
  global_placement -timing_driven -density 0.70

  # Spares: 12 groups of 12 cells in a 4 by 3 grid, about 1% of the tile's
  # cells. A square grid gives 9 or 16 groups, 0.7% or 1.3%.
  source flow/spares.tcl
  set block [ord::get_db_block]
  insert_spares 12 LVT [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet] 4

  scan_stitch [llength [get_ports scan_in*]] scan_in scan_out

  check_stage
  write_stage $build/place/global
  estimate_parasitics -placement
  report_stage $build/place/global_reports
} else {
  set from_stage place/global
  source flow/mxu_tile/setup.tcl

  estimate_parasitics -placement
  buffer_ports
  repair_design
  detailed_placement
  improve_placement
  check_placement -verbose
  global_connect

  estimate_parasitics -placement
  check_stage
  write_stage $build/place/mxu_tile
  report_stage $build/place/reports
  run_hook after_placement $build/place/reports
}
