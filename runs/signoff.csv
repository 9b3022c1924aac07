name,figure,value
eq_core,cell_area_um2,313603
eq_core,core_area_um2,598425
eq_core,die_area_um2,627736
eq_core,excepted_endpoints,0
eq_core,exceptions,1
eq_core,hold_slack_ns,0.102802
eq_core,period_ns,11.764
eq_core,power_mw,17.5679
eq_core,setup_slack_ns,0.604275
eq_core,synth_cells,21411
eq_core,timed_endpoints,11134
eq_core,wire_length_um,807381
jibe_dem,bench_cycles_per_bin,1.9996
jibe_dem,cell_area_um2,527011
jibe_dem,core_area_um2,6.99081e+06
jibe_dem,die_area_um2,1.12508e+07
jibe_dem,excepted_endpoints,329
jibe_dem,exceptions,17
jibe_dem,hold_slack_ns,0.05024
jibe_dem,max_delays_ns,11.764
jibe_dem,period_ns,11.764
jibe_dem,power_mw,36.8635
jibe_dem,setup_slack_ns,0.108414
jibe_dem,synth_cells,20431
jibe_dem,timed_endpoints,31648
jibe_dem,wire_length_um,3.58962e+06
