name,figure,value
mxu_tile,bench_load_end_ns,1937.4
mxu_tile,bench_load_start_ns,168.4
mxu_tile,bench_pass_cycles,72
mxu_tile,bench_stall_cycles,1
mxu_tile,cell_area_um2,2159.02
mxu_tile,core_area_um2,3432.79
mxu_tile,die_area_um2,3690.56
mxu_tile,excepted_endpoints,0
mxu_tile,exceptions,2
mxu_tile,hold_slack_ns,0.01515
mxu_tile,period_ns,1.01725
mxu_tile,power_mw,7.03352
mxu_tile,setup_slack_ns,0.054907
mxu_tile,synth_cells,12866
mxu_tile,timed_endpoints,8470
mxu_tile,wire_length_um,56686.2
rodna_mxu,bench_load_end_ns,1937.4
rodna_mxu,bench_load_start_ns,168.4
rodna_mxu,bench_pass_cycles,72
rodna_mxu,bench_stall_cycles,1
rodna_mxu,cell_area_um2,4608.9
rodna_mxu,core_area_um2,109397
rodna_mxu,die_area_um2,110969
rodna_mxu,excepted_endpoints,156
rodna_mxu,exceptions,15
rodna_mxu,hold_slack_ns,0.012796
rodna_mxu,max_delays_ns,11.0173
rodna_mxu,period_ns,1.01725
rodna_mxu,power_mw,124.752
rodna_mxu,setup_slack_ns,0.067434
rodna_mxu,synth_cells,16697
rodna_mxu,timed_endpoints,31108
rodna_mxu,wire_length_um,754200
