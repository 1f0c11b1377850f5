# rodna_mxu placement, in two steps that make runs apart: global placement,
# then repair and detailed placement

# Worst setup slack between the top's units, along the data flow
proc report_interfaces {file} {
  set tiles [get_cells {gen_row*u_tile}]
  set skid [get_cells {u_skid_a.* u_skid_b.*}]
  set steps [list \
    "operands to skid" [get_ports {opa_* opb_*}] $skid \
    "skid to issue" $skid [get_cells u_issue.*] \
    "issue to A rows" [get_cells u_issue.*] [get_cells gen_dist_a*] \
    "issue to B columns" [get_cells u_issue.*] [get_cells gen_dist_b*] \
    "A rows to tiles" [get_cells gen_dist_a*] $tiles \
    "B columns to tiles" [get_cells gen_dist_b*] $tiles \
    "tiles to lanes" $tiles [get_cells gen_lane*] \
    "lanes to R3a" [get_cells gen_lane*] [get_cells u_normalize.*] \
    "R3a to R3b" [get_cells u_normalize.*] [get_cells u_normalize.*] \
    "R3b to FIFO" [get_cells u_normalize.*] [get_cells u_out_fifo.*] \
    "FIFO to res" [get_cells u_out_fifo.*] [get_ports res_*] \
    "res_ready" [get_ports res_ready] [all_registers] \
    "APB to core" [get_cells u_apb_regs.*] [get_cells {u_cfg_copy.* u_status.*}] \
    "core to APB" [get_cells {u_cfg_copy.* u_status.*}] [get_cells u_apb_regs.*] \
    "reset to ready" [get_ports rst_n] [get_ports {opa_ready opb_ready}]]
  set stream [open $file w]
  foreach {label from to} $steps {
    set path [lindex [find_timing_paths -from $from -to $to -path_delay max -sort_by_slack] 0]
    if {$path eq ""} {
      puts $stream [format "%-20s no path" $label]
      continue
    }
    puts $stream [format "%-20s %8.1f ps  %s to %s" $label [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
  }
  close $stream
}

if {$::env(PLACE_STEP) eq "global"} {
  set from_stage floorplan/rodna_mxu
  source flow/rodna_mxu/setup.tcl

  # The top's rows are sparsely used, so the target density is that of the
  # regions, which hold most of the top's cells. Placement weights nets by
  # timing but adds no buffers of its own, since those it put on every long
  # bus before the clock tree (13,383 in release 1.0) were never taken out.
  global_placement -timing_driven -density 0.60 -keep_resize_below_overflow 0

  # Spares in the strips and channels: 30 groups of 12 cells, about 1% of
  # the top's cells
  source flow/scan.tcl
  source flow/spares.tcl
  set block [ord::get_db_block]
  insert_spares 30 LVT [[$block findBTerm clk] getNet] [[$block findBTerm scan_en] getNet]

  source flow/rodna_mxu/scan.tcl
  top_scan_stitch [tile_chain_length $::env(TILE_NETLIST) 4] {*.first_stage*}

  check_stage
  write_stage $build/place/global
  estimate_parasitics -placement
  report_stage $build/place/global_reports
} else {
  set from_stage place/global
  source flow/rodna_mxu/setup.tcl

  estimate_parasitics -placement
  buffer_ports

  # Operand inputs
  # Port budgets count from the mean register arrival, and the 5% derates on
  # the launch and capture clock paths get no credit for a shared branch on
  # a port path. The skid buffers' data inputs therefore need about 50 ps of
  # delay at FF and 85 ps at SS to meet hold. Each gets one delay cell sized
  # for that behind its port buffer, and a buffer behind the delay cell for
  # the four skid registers, in place of the string of small hold buffers
  # that three repair steps put there before (about six on each input).
  # Setup on these paths has hundreds of ps to spare.
  set block [ord::get_db_block]
  foreach bterm [$block getBTerms] {
    if {![string match {op[ab]_data*} [$bterm getName]]} continue
    foreach iterm [[$bterm getNet] getITerms] {
      set net [[[$iterm getInst] findITerm Y] getNet]
      set net_name [string map {[ \\[ ] \\]} [$net getName]]
      insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $net_name] \
        -buffer_name operand_hold -net_name operand_hold
      insert_buffer -buffer_cell HB4xp67_ASAP7_75t_R -net [get_nets $net_name] \
        -buffer_name operand_delay -net_name operand_delay
    }
  }
  set_dont_touch [get_cells {operand_hold* operand_delay*}]

  repair_design
  detailed_placement
  improve_placement

  # Setup repair on ideal clocks, keeping the logic's form for the
  # equivalence check. The clock tree stage repeats it on the real latencies.
  estimate_parasitics -placement
  repair_timing -setup -skip_pin_swap
  detailed_placement
  check_placement -verbose
  global_connect

  estimate_parasitics -placement
  check_stage
  write_stage $build/place/rodna_mxu
  report_stage $build/place/reports
  report_interfaces $build/place/reports/interfaces.txt
  run_hook after_placement $build/place/reports
}
