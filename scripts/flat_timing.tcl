# Flat setup and hold, and the clock arrival at every register

source scripts/flat_session.tcl
if {$::env(FLAT_EXTRA) ne ""} {
  source $::env(FLAT_EXTRA)
}

set folder $::env(FLAT_REPORTS)
file mkdir $folder

report_parasitic_annotation > $folder/annotation.txt
report_checks -path_delay max -group_path_count 20 -digits 1 > $folder/setup_paths.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $folder/hold_paths.txt
report_check_types -max_slew -max_capacitance -violators > $folder/limits.txt

# Arrival of the rising clock at each edge-triggered register, early and late
set stream [open $folder/arrivals.tsv w]
puts $stream "pin\tearly_ps\tlate_ps"
foreach pin [all_registers -edge_triggered -clock_pins -rise_clock clk] {
  set vertex [lindex [$pin vertices] 0]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$early eq "NULL" || $late eq "NULL"} {
    puts $stream "[get_full_name $pin]\t-\t-"
    continue
  }
  puts $stream [format "%s\t%.2f\t%.2f" [get_full_name $pin] \
    [sta::time_sta_ui [$early arrival]] [sta::time_sta_ui [$late arrival]]]
}
close $stream

set stream [open $folder/summary.txt w]
puts $stream "corner $corner"
puts $stream "tiles [llength $tiles]"
puts $stream "leaf_instances [sta::network_leaf_instance_count]"
puts $stream "setup_wns_ps [format %.1f [worst_slack -max]]"
puts $stream "setup_tns_ps [format %.1f [total_negative_slack -max]]"
puts $stream "setup_failing_ends [sta::endpoint_violation_count max]"
puts $stream "hold_wns_ps [format %.1f [worst_slack -min]]"
puts $stream "hold_tns_ps [format %.1f [total_negative_slack -min]]"
puts $stream "hold_failing_ends [sta::endpoint_violation_count min]"
close $stream
