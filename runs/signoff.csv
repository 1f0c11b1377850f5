name,figure,value
mxu_tile,bench_load_end_ns,1918
mxu_tile,bench_load_start_ns,149
mxu_tile,bench_pass_cycles,72
mxu_tile,bench_stall_cycles,1
mxu_tile,cell_area_um2,2649.94
mxu_tile,core_area_um2,4340.17
mxu_tile,die_area_um2,4629.44
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.01184
mxu_tile,period_ns,1.01725
mxu_tile,power_mw,8.75881
mxu_tile,setup_slack_ns,0.05441
mxu_tile,synth_cells,16490
mxu_tile,timed_endpoints,10526
mxu_tile,wire_length_um,73970.1
