run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,notes
tile_place_mac4,2026-12-19,22260e4,mxu_tile,detailed placement,76.1,0.0,4.0,,,2034.6,13363,MAC_COLS=4; ideal clock; decided MAC_COLS=5 (tile_place_mac4.rst)
top_place_mac4,2026-12-19,22260e4,rodna_mxu,detailed placement,-3099.1,-6168.0,30.6,,,63577.6,30484,MAC_COLS=4 tile views; 2 scan endpoints on chain 15 fail (RTL then wired chain 15 through tile 15 on clk); clk paths +125 ps
