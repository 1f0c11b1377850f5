# Rodna-MXU top, functional mode (ps, fF)

set clk_period 1017.25
set pclk_period 10000.0

# Clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift is off
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {res_valid res_data[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# clk: operand streams
set operand_inputs [get_ports {opa_valid opa_data[*] opb_valid opb_data[*]}]
set operand_outputs [get_ports {opa_ready opb_ready}]
set_input_delay {*}$core -max 360.0 $operand_inputs
set_input_delay {*}$core -min 0.0 $operand_inputs
set_output_delay {*}$core -max 360.0 $operand_outputs
set_output_delay {*}$core -min 0.0 $operand_outputs

# clk: result stream
set result_inputs [get_ports res_ready]
set result_outputs [get_ports {res_valid res_data[*]}]
set_input_delay {*}$core -max 450.0 $result_inputs
set_input_delay {*}$core -min 0.0 $result_inputs
set_output_delay {*}$core -max 450.0 $result_outputs
set_output_delay {*}$core -min 0.0 $result_outputs

# clk: scan chains 0 to 14
# Scan ports carry nothing in this mode. They are timed with the operand
# budget, so that every port keeps its setup and hold checks.
set scan_inputs [get_ports scan_en]
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
  lappend scan_inputs [get_ports "scan_in\[$chain\]"]
  lappend scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 360.0 $scan_inputs
set_input_delay {*}$core -min 0.0 $scan_inputs
set_output_delay {*}$core -max 360.0 $scan_outputs
set_output_delay {*}$core -min 0.0 $scan_outputs

# pclk: APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$apb -max 4000.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 4000.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# pclk: scan chain 15, with the APB budget
set_input_delay {*}$apb -max 4000.0 [get_ports {scan_in[15]}]
set_input_delay {*}$apb -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb -max 4000.0 [get_ports {scan_out[15]}]
set_output_delay {*}$apb -min 0.0 [get_ports {scan_out[15]}]

# Asynchronous resets
# rst_n and preset_n assert at any time and reach only the clears of the two
# catch flops of their synchronizers. Each is bounded by one period of its own
# clock, so a release is seen at the next edge. Hold has no meaning for an edge
# that comes with no clock. The ready outputs take the synchronized reset, a
# register, so they are timed as normal outputs. The core's two views of the
# APB reset start at registers of the APB synchronizer and are bounded with
# the other crossings below.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports preset_n]
set_false_path -hold -from [get_ports {rst_n preset_n}]

# Crossings between clk and pclk
# The clocks are asynchronous. Every crossing ends in a two-flop synchronizer,
# or in a register whose data is held until a synchronized handshake (the
# configuration) or changes one bit at a time (the Gray pass count). A bound
# of one clk period keeps the data ahead of the synchronized control and the
# Gray bits within one count of each other. Hold is not timed across.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
