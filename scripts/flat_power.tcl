# Standard-cell power of the flat unit over one simulated window

source scripts/flat_session.tcl

set stream [open $::env(POWER_BOUNDS)]
lassign [string trim [read $stream]] first last
close $stream
read_vcd -scope $::env(POWER_SCOPE) -nets -begin_time $first -end_time $last $::env(POWER_VCD)
report_activity_annotation > $::env(POWER_REPORT).annotation
report_power -digits 6 > $::env(POWER_REPORT)
