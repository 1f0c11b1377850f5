# mxu_tile functional mode (ps, fF)

set period 1017.25

# Array clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers and loads
# The block's timing views are written without drivers, because the timing
# model would count the driver's delay into every arc.
if {![info exists ::env(MXU_VIEW)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Scan enable
# Held at 0 for sign-off. The flow leaves it free, so that repair also sees
# the shift paths (scan_in, QN to SI, scan_out) and fixes their hold.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set_case_analysis 0 [get_ports scan_en]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# North inputs from the top's distribution registers
# They come from the channel and north strip registers, up to 400 um away,
# so the top keeps 60% of the period for that hop and the tile the rest.
set north [all_inputs -no_clocks]
set_input_delay {*}$outside -max [expr {0.60 * $period}] $north
set_input_delay {*}$outside -min 0 $north

# South outputs to the top's drain lane registers
# Those registers lie up to 300 um away in the south strip.
set south [all_outputs]
set_output_delay {*}$outside -max [expr {0.55 * $period}] $south
set_output_delay {*}$outside -min 0 $south
