name,figure,value
dg_diffuse,bench_cycles,81594
dg_diffuse,bench_tile_cycles,3950
dg_diffuse,cell_area_um2,300842
dg_diffuse,core_area_um2,1.05293e+06
dg_diffuse,die_area_um2,1.08857e+06
dg_diffuse,excepted_endpoints,210
dg_diffuse,exceptions,4
dg_diffuse,hold_slack_ns,0.06397
dg_diffuse,max_delays_ns,8.7
dg_diffuse,period_ns,8.7
dg_diffuse,power_mw,17.8633
dg_diffuse,setup_slack_ns,1.14563
dg_diffuse,synth_cells,15795
dg_diffuse,timed_endpoints,10159
dg_diffuse,wire_length_um,911152
dg_top,bench_cycles,81594
dg_top,bench_tile_cycles,3950
dg_top,cell_area_um2,1.23822e+06
dg_top,core_area_um2,7.22953e+06
dg_top,die_area_um2,7.46564e+06
dg_top,excepted_endpoints,3756
dg_top,exceptions,10
dg_top,hold_slack_ns,0.064047
dg_top,max_delays_ns,65.4
dg_top,period_ns,8.7
dg_top,power_mw,131.511
dg_top,setup_slack_ns,1.43503
dg_top,synth_cells,42802
dg_top,timed_endpoints,59010
dg_top,wire_length_um,4.55904e+06
