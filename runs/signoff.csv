name,figure,value
eq_core,cell_area_um2,307764
eq_core,core_area_um2,494324
eq_core,die_area_um2,512294
eq_core,excepted_endpoints,0
eq_core,exceptions,1
eq_core,hold_slack_ns,0.074236
eq_core,period_ns,11.764
eq_core,power_mw,16.7278
eq_core,setup_slack_ns,0.419671
eq_core,synth_cells,21411
eq_core,timed_endpoints,11134
eq_core,wire_length_um,721932
jibe_dem,bench_cycles_per_bin,1.9996
jibe_dem,cell_area_um2,714959
jibe_dem,core_area_um2,7.34135e+06
jibe_dem,die_area_um2,1.16953e+07
jibe_dem,excepted_endpoints,273
jibe_dem,exceptions,13
jibe_dem,hold_slack_ns,0.051498
jibe_dem,max_delays_ns,11.764
jibe_dem,period_ns,11.764
jibe_dem,power_mw,38.6033
jibe_dem,setup_slack_ns,0.087202
jibe_dem,synth_cells,24638
jibe_dem,timed_endpoints,42066
jibe_dem,wire_length_um,3.55187e+06
