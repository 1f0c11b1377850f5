# written by scripts/drc_windows.py from the window GDS files of a sign-off DRC run
run,window,column,row,x_um,y_um
tile_signoff_8,0,2,1,24.2,14.6
tile_signoff_8,1,3,5,33.4,53.5
tile_signoff_8,2,4,2,44.1,24.3
tile_signoff_8,3,4,1,44.1,14.6
tile_signoff_8,4,2,3,24.4,34.0
tile_signoff_8,5,4,3,44.0,34.0
tile_signoff_8,6,2,2,24.3,24.3
tile_signoff_8,7,5,1,53.5,14.6
tile_signoff_8,8,4,6,44.1,62.3
tile_signoff_8,9,3,1,33.4,14.6
tile_signoff_8,10,3,3,33.4,34.0
tile_signoff_8,11,1,1,16.4,14.6
tile_signoff_8,12,4,5,44.0,53.5
tile_signoff_8,13,1,2,17.1,24.3
tile_signoff_8,14,4,0,44.0,5.7
tile_signoff_8,15,6,4,62.1,43.7
tile_signoff_8,16,1,5,17.0,53.5
tile_signoff_8,17,5,5,53.5,53.5
tile_signoff_8,18,0,2,6.0,24.3
tile_signoff_8,19,0,1,5.9,14.6
tile_signoff_8,20,6,1,62.1,14.6
tile_signoff_8,21,5,3,53.5,34.0
tile_signoff_8,22,6,2,62.0,24.3
tile_signoff_8,23,1,4,17.0,43.7
tile_signoff_8,24,6,3,62.1,34.0
tile_signoff_8,25,0,3,6.0,34.0
tile_signoff_8,26,5,0,53.5,5.7
tile_signoff_8,27,2,4,24.3,43.7
tile_signoff_8,28,5,6,53.5,62.3
tile_signoff_8,29,0,5,6.0,53.5
tile_signoff_8,30,2,0,24.3,5.7
tile_signoff_8,31,2,6,24.3,62.3
tile_signoff_8,32,6,5,62.1,53.5
tile_signoff_8,33,1,6,17.1,62.3
tile_signoff_8,34,3,0,33.4,5.7
tile_signoff_8,35,0,6,5.9,62.3
top_release,0,35,2,347.0,24.7
top_release,1,26,2,259.0,26.1
top_release,2,34,2,337.2,26.1
top_release,3,35,10,347.0,103.7
top_release,4,36,3,356.8,34.6
top_release,5,35,1,350.9,14.8
top_release,6,18,2,181.1,26.1
top_release,7,36,7,356.9,74.1
top_release,8,37,6,362.3,64.2
top_release,9,36,9,357.0,93.8
top_release,10,36,10,356.8,103.7
top_release,11,39,14,384.9,143.2
top_release,12,36,4,357.1,44.5
top_release,13,36,2,356.8,24.7
top_release,14,39,13,384.9,133.3
top_release,15,38,5,379.6,54.3
top_release,16,36,8,356.9,84.0
top_release,17,39,12,385.0,123.5
top_release,18,37,7,362.3,74.1
top_release,19,10,2,102.7,26.1
top_release,20,37,5,362.2,54.3
top_release,21,39,11,385.1,113.6
top_release,22,39,15,384.8,153.1
top_release,23,34,1,332.5,14.8
top_release,24,38,13,379.6,133.3
top_release,25,1,31,11.4,311.1
top_release,26,38,15,379.6,153.1
top_release,27,37,4,362.3,44.5
top_release,28,29,2,288.1,24.4
top_release,29,36,11,356.8,113.6
top_release,30,37,12,366.5,119.2
top_release,31,2,34,28.5,340.8
top_release,32,2,32,28.5,321.0
top_release,33,25,1,253.5,14.8
top_release,34,2,31,28.5,311.1
top_release,35,37,14,362.3,143.2
top_release,36,2,33,28.5,330.9
top_release,37,36,12,357.1,123.5
top_release,38,36,6,356.8,64.2
top_release,39,18,35,182.9,348.0
top_release,40,0,34,6.2,340.8
top_release,41,1,34,11.4,340.8
top_release,42,0,33,6.1,330.9
top_release,43,0,31,6.1,311.1
top_release,44,37,16,362.3,163.0
top_release,45,36,16,357.2,163.0
top_release,46,38,11,379.6,113.6
top_release,47,36,13,357.1,133.3
top_release,48,38,17,379.7,172.9
top_release,49,2,30,28.5,301.3
top_release,50,37,11,366.5,113.6
top_release,51,36,15,357.1,153.1
top_release,52,32,1,317.6,14.8
top_release,53,0,32,6.1,321.0
top_release,54,34,10,337.2,103.7
top_release,55,39,16,384.9,163.0
top_release,56,2,25,28.6,251.9
top_release,57,27,2,268.8,24.7
top_release,58,21,2,209.0,24.4
top_release,59,33,1,327.4,14.8
top_release,60,31,1,311.4,14.8
top_release,61,13,2,129.9,24.4
top_release,62,2,29,28.6,291.4
top_release,63,39,17,384.9,172.9
top_release,64,2,26,28.7,261.8
top_release,65,5,34,51.5,340.8
top_release,66,9,2,92.9,26.1
top_release,67,29,1,293.0,14.9
top_release,68,35,18,347.0,182.7
top_release,69,0,30,6.2,301.3
top_release,70,37,17,366.5,174.7
top_release,71,37,3,366.5,34.6
top_release,72,25,1,248.6,14.9
top_release,73,19,35,190.6,348.0
top_release,74,2,23,28.7,232.2
top_release,75,25,2,248.7,24.4
top_release,76,2,10,28.7,103.8
top_release,77,19,4,190.6,44.5
top_release,78,18,1,182.9,19.6
top_release,79,35,11,347.0,113.6
top_release,80,1,35,11.3,349.8
top_release,81,2,18,28.7,182.7
top_release,82,19,34,190.6,340.8
top_release,83,27,1,271.8,14.8
top_release,84,33,2,327.5,24.4
top_release,85,19,2,190.6,24.7
top_release,86,8,35,83.1,349.8
top_release,87,24,1,239.5,14.8
top_release,88,3,32,33.9,321.0
top_release,89,29,1,288.1,14.8
top_release,90,6,35,63.5,346.4
top_release,91,13,34,130.5,340.8
top_release,92,19,9,190.6,93.8
top_release,93,19,7,190.6,74.1
top_release,94,11,4,112.4,44.5
top_release,95,4,34,44.0,340.8
top_release,96,30,2,299.4,26.1
top_release,97,5,35,50.8,349.8
top_release,98,17,2,171.2,26.1
top_release,99,39,6,384.7,64.2
top_release,100,3,35,29.5,349.8
top_release,101,36,1,356.6,14.8
top_release,102,27,9,268.7,93.8
top_release,103,3,31,33.9,311.1
top_release,104,28,2,278.6,24.7
top_release,105,21,1,213.9,14.9
top_release,106,28,18,278.5,182.7
top_release,107,28,10,278.5,103.7
top_release,108,10,1,103.9,19.6
top_release,109,20,10,200.3,103.7
top_release,110,11,13,112.4,133.3
top_release,111,2,11,28.7,113.6
top_release,112,27,3,268.8,34.6
top_release,113,3,24,33.9,242.0
top_release,114,17,35,169.5,349.8
top_release,115,3,35,34.3,349.8
top_release,116,11,9,112.4,93.8
top_release,117,39,7,384.6,74.1
top_release,118,13,35,130.0,349.8
top_release,119,4,18,44.0,182.8
top_release,120,27,16,268.7,163.0
top_release,121,20,9,200.4,93.8
top_release,122,27,13,268.7,133.3
top_release,123,12,10,122.1,103.7
top_release,124,19,16,190.6,163.0
top_release,125,15,35,153.1,349.8
top_release,126,17,1,169.6,14.9
top_release,127,12,18,122.2,182.7
top_release,128,27,8,268.7,84.0
top_release,129,6,34,63.5,340.8
top_release,130,3,30,33.8,301.3
top_release,131,20,18,200.2,182.7
top_release,132,19,11,190.6,113.6
top_release,133,11,8,112.4,84.0
top_release,134,2,17,28.7,172.9
top_release,135,28,9,278.6,93.8
top_release,136,19,12,190.6,123.5
top_release,137,3,18,34.2,182.7
top_release,138,28,13,278.6,133.3
top_release,139,19,3,190.6,34.6
top_release,140,11,26,112.4,261.8
top_release,141,28,3,278.3,34.6
top_release,142,21,1,209.0,14.9
top_release,143,28,7,278.6,74.1
top_release,144,12,2,122.2,24.7
top_release,145,34,26,337.1,261.8
top_release,146,14,2,141.7,21.2
top_release,147,20,16,200.4,163.0
top_release,148,10,35,103.9,348.0
top_release,149,27,6,268.7,64.2
top_release,150,12,9,122.2,93.8
top_release,151,12,13,122.3,133.3
top_release,152,20,8,200.4,84.0
top_release,153,3,11,34.2,113.6
top_release,154,11,35,112.4,348.0
top_release,155,19,14,190.5,143.2
top_release,156,18,34,181.3,340.8
top_release,157,3,12,34.0,123.5
top_release,158,27,12,268.7,123.4
top_release,159,3,25,33.8,251.9
top_release,160,39,5,384.5,54.3
top_release,161,19,20,190.6,202.5
top_release,162,28,6,278.5,64.2
top_release,163,7,34,73.2,340.8
top_release,164,28,16,278.6,163.0
top_release,165,19,22,190.6,222.2
top_release,166,27,11,268.8,113.6
top_release,167,10,18,102.6,182.7
top_release,168,3,14,34.0,143.2
top_release,169,20,15,200.4,153.1
top_release,170,18,18,181.3,182.7
top_release,171,26,18,259.0,182.7
top_release,172,27,25,268.8,251.9
top_release,173,9,1,90.5,14.9
top_release,174,3,23,33.5,232.1
top_release,175,34,0,332.5,5.8
top_release,176,12,7,122.2,74.0
top_release,177,12,22,122.2,222.2
top_release,178,8,1,83.1,14.8
top_release,179,20,12,200.4,123.5
top_release,180,3,4,34.1,44.5
top_release,181,28,5,278.6,54.3
top_release,182,11,5,112.4,54.3
top_release,183,12,3,122.2,34.6
top_release,184,19,21,190.5,212.4
top_release,185,25,26,249.2,261.8
top_release,186,3,20,34.0,202.5
top_release,187,20,5,200.4,54.3
top_release,188,12,15,122.2,153.1
top_release,189,17,10,171.1,103.7
top_release,190,26,10,259.0,103.7
top_release,191,20,22,200.4,222.2
top_release,192,21,18,209.6,182.8
top_release,193,20,17,200.4,172.9
top_release,194,17,18,171.1,182.7
top_release,195,20,21,200.4,212.4
top_release,196,28,21,278.6,212.4
top_release,197,38,9,379.6,93.8
top_release,198,38,8,379.6,84.0
top_release,199,21,10,209.0,103.7
top_release,200,35,6,347.0,64.2
top_release,201,12,19,122.1,192.6
top_release,202,27,21,268.7,212.4
top_release,203,33,26,327.4,261.8
top_release,204,39,4,384.5,44.5
top_release,205,29,26,288.1,261.8
top_release,206,18,10,181.3,103.7
top_release,207,23,26,229.7,261.8
top_release,208,14,10,141.7,103.7
top_release,209,20,20,200.4,202.5
top_release,210,3,22,34.0,222.3
top_release,211,7,18,73.3,182.7
top_release,212,27,34,268.7,340.8
top_release,213,22,26,220.3,261.8
top_release,214,4,3,44.0,34.6
top_release,215,34,27,337.2,271.6
top_release,216,21,3,209.6,34.6
top_release,217,6,18,63.5,182.7
top_release,218,0,29,6.2,291.4
top_release,219,16,10,161.2,103.7
top_release,220,6,10,63.6,103.7
top_release,221,3,5,34.0,54.3
top_release,222,31,11,308.2,113.7
top_release,223,33,11,327.4,113.7
top_release,224,20,29,200.4,291.4
top_release,225,20,27,200.3,271.6
top_release,226,4,4,44.3,44.5
top_release,227,25,3,249.1,34.6
top_release,228,19,29,190.6,291.4
top_release,229,3,2,34.6,24.7
top_release,230,4,12,44.3,123.5
top_release,231,39,26,384.8,261.8
top_release,232,33,27,327.4,271.6
top_release,233,17,27,171.1,271.6
top_release,234,28,28,278.6,281.6
top_release,235,21,27,209.6,271.6
top_release,236,33,35,327.2,349.8
top_release,237,9,19,92.8,192.6
top_release,238,28,33,278.5,330.9
top_release,239,32,27,317.7,271.6
top_release,240,2,9,28.7,93.8
top_release,241,31,27,308.2,271.6
top_release,242,2,2,28.7,24.7
top_release,243,4,28,44.2,281.5
top_release,244,35,20,346.5,202.5
top_release,245,39,27,384.8,271.6
top_release,246,38,0,379.7,5.7
top_release,247,36,23,357.3,232.1
top_release,248,0,2,6.2,24.7
top_release,249,2,6,28.7,64.3
top_release,250,0,8,6.2,84.0
top_release,251,28,0,278.6,5.8
top_release,252,36,27,356.8,271.6
top_release,253,21,31,209.7,311.1
top_release,254,9,20,92.8,202.5
top_release,255,6,12,63.6,123.5
top_release,256,24,5,236.8,54.3
top_release,257,26,22,258.4,222.2
top_release,258,21,28,209.6,281.5
top_release,259,0,21,6.1,212.4
top_release,260,23,8,229.7,84.0
top_release,261,31,5,308.2,54.3
top_release,262,15,12,151.5,123.5
top_release,263,5,9,51.5,93.6
top_release,264,30,15,299.3,153.1
top_release,265,29,32,288.4,321.0
top_release,266,23,31,229.7,311.1
top_release,267,13,33,130.9,330.9
top_release,268,15,4,151.5,44.5
top_release,269,5,5,51.5,54.3
top_release,270,0,14,6.1,143.2
top_release,271,26,25,258.9,251.8
top_release,272,16,12,162.8,123.5
top_release,273,25,30,249.2,301.3
top_release,274,16,5,163.5,54.3
top_release,275,10,30,102.5,301.3
top_release,276,31,21,308.3,212.4
top_release,277,33,7,327.5,74.1
top_release,278,31,4,308.3,44.5
top_release,279,8,28,84.6,281.5
top_release,280,21,24,210.1,242.0
top_release,281,29,28,288.4,281.5
top_release,282,25,23,249.2,232.1
top_release,283,2,4,28.7,44.5
top_release,284,1,14,10.9,143.2
top_release,285,8,25,84.5,251.9
top_release,286,24,9,239.5,95.3
top_release,287,16,14,163.8,143.2
