# Rodna-MXU top, scan shift mode (ps, fF)

set shift_period 10000.0

# Clocks
# Both clocks shift at 100 MHz. They stay asynchronous, because they enter on
# pins of their own and no chain mixes the two domains.
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 27.0 [all_clocks]
set_clock_uncertainty -hold 8.0 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan shift is on
set_case_analysis 1 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5.0 [all_outputs]
set_load 10.0 [get_ports {res_valid res_data[*]}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

# clk: scan chains 0 to 14 and the core's ports
set core_inputs [get_ports {opa_valid opa_data[*] opb_valid opb_data[*] res_ready scan_en}]
set core_outputs [get_ports {opa_ready opb_ready res_valid res_data[*]}]
for {set chain 0} {$chain < 15} {incr chain} {
  lappend core_inputs [get_ports "scan_in\[$chain\]"]
  lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core -max 4000.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_output_delay {*}$core -max 4000.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs

# pclk: scan chain 15 and APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*] scan_in[15]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr scan_out[15]}]
set_input_delay {*}$apb -max 4000.0 $apb_inputs
set_input_delay {*}$apb -min 0.0 $apb_inputs
set_output_delay {*}$apb -max 4000.0 $apb_outputs
set_output_delay {*}$apb -min 0.0 $apb_outputs

# Asynchronous resets
# rst_n and preset_n assert at any time and reach only the clears of the two
# catch flops of their synchronizers. Each is bounded by one period of its own
# clock, which in this mode is the shift period. Hold has no
# meaning for an edge that comes with no clock.
set_max_delay $shift_period -ignore_clock_latency -from [get_ports {rst_n preset_n}]
set_false_path -hold -from [get_ports {rst_n preset_n}]

# Crossings between clk and pclk
# The functional crossings end in synchronizers or held registers and carry
# no shift data. They keep the functional bound of one clk period, and hold is
# not timed across.
set_max_delay 1017.25 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_max_delay 1017.25 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
