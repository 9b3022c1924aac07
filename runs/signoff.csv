name,figure,value
eq_core,cell_area_um2,307764
eq_core,core_area_um2,494324
eq_core,die_area_um2,512294
eq_core,excepted_endpoints,0
eq_core,exceptions,1
eq_core,hold_slack_ns,0.074236
eq_core,period_ns,11.764
eq_core,power_mw,16.624
eq_core,setup_slack_ns,0.419671
eq_core,synth_cells,21411
eq_core,timed_endpoints,11134
eq_core,wire_length_um,721932
