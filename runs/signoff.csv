name,figure,value
mxu_tile,bench_load_end_ns,1937.4
mxu_tile,bench_load_start_ns,168.4
mxu_tile,bench_pass_cycles,72
mxu_tile,bench_stall_cycles,1
mxu_tile,cell_area_um2,2736.21
mxu_tile,core_area_um2,4340.17
mxu_tile,die_area_um2,4629.44
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.015275
mxu_tile,period_ns,1.01725
mxu_tile,power_mw,8.96845
mxu_tile,setup_slack_ns,0.054629
mxu_tile,synth_cells,16490
mxu_tile,timed_endpoints,10558
mxu_tile,wire_length_um,75504
rodna_mxu,bench_load_end_ns,1937.4
rodna_mxu,bench_load_start_ns,168.4
rodna_mxu,bench_pass_cycles,72
rodna_mxu,bench_stall_cycles,1
rodna_mxu,cell_area_um2,5477.82
rodna_mxu,core_area_um2,137261
rodna_mxu,die_area_um2,139021
rodna_mxu,excepted_endpoints,136
rodna_mxu,exceptions,15
rodna_mxu,hold_slack_ns,0.012234
rodna_mxu,max_delays_ns,11.0173
rodna_mxu,period_ns,1.01725
rodna_mxu,power_mw,158.209
rodna_mxu,setup_slack_ns,0.055138
rodna_mxu,synth_cells,19826
rodna_mxu,timed_endpoints,36968
rodna_mxu,wire_length_um,1.00409e+06
