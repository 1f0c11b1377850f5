# Clock fault for the clock check's own test: the clock reaches every
# register of the last tile 300 ps late

# The delay only shows on a propagated clock, so the clock is propagated
# even where the tree is not yet built.
set_propagated_clock [all_clocks]

set tile {gen_row[3].gen_col[3].u_tile}
set count 0
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk] {
  if {[string first "$tile/" [get_full_name $pin]] != 0} continue
  set driver [lindex [sta::net_driver_pins [sta::Pin_net $pin]] 0]
  set_assigned_delay -net -from $driver -to $pin 300
  incr count
}
puts "late tile clock: $count registers of $tile"
