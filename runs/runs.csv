run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
tile_place_mac4,2026-12-19,22260e4,mxu_tile,detailed placement,76.1,0.0,4.0,,,2034.6,13363,MAC_COLS=4; ideal clock; decided MAC_COLS=5 (tile_place_mac4.rst)
top_place_mac4,2026-12-19,22260e4,rodna_mxu,detailed placement,-3099.1,-6168.0,30.6,,,63577.6,30484,MAC_COLS=4 tile views; 2 scan endpoints on chain 15 fail (RTL then wired chain 15 through tile 15 on clk); clk paths +125 ps
tile_place_mac5,2026-12-20,ee6805c,mxu_tile,detailed placement,51.4,0.0,2.4,,,2557.4,17099,MAC_COLS=5; ideal clock; 59.4% of a 65.88 um core
tile_cts_mac5,2026-12-20,ee6805c,mxu_tile,clock tree,19.0,0.0,10.0,,,2626.5,17581,LVT tree on M5 estimates; 155 to 166 ps latency and 11 ps skew at SS (builder)
tile_route_mac5,2026-12-20,ee6805c,mxu_tile,final (extracted),48.0,0.0,12.3,0,0,2649.9,17908,M1 to M6; 22.9% of tracks; hold margin 15 ps and routed repair (tile_signoff_1.rst)
tile_signoff_1,2026-12-20,ee6805c,mxu_tile,sign-off,54.4,0.0,11.8,0,0,2649.9,17908,SIGNOFF FAIL on record alone (no row yet); hold at FF; 141 ps insertion at SS
tile_signoff_1_record,2026-12-20,ee6805c,mxu_tile,sign-off,54.4,0.0,11.8,0,0,2649.9,17908,SIGNOFF PASS with --record; runs/signoff.csv written
