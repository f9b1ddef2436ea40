name,figure,value
dg_diffuse,bench_cycles,81594
dg_diffuse,bench_tile_cycles,3950
dg_diffuse,cell_area_um2,315619
dg_diffuse,core_area_um2,1.05293e+06
dg_diffuse,die_area_um2,1.08857e+06
dg_diffuse,excepted_endpoints,228
dg_diffuse,exceptions,4
dg_diffuse,hold_slack_ns,0.04765
dg_diffuse,max_delays_ns,8.7
dg_diffuse,period_ns,8.7
dg_diffuse,power_mw,14.755
dg_diffuse,setup_slack_ns,1.08781
dg_diffuse,synth_cells,16573
dg_diffuse,timed_endpoints,10223
dg_diffuse,wire_length_um,1.02827e+06
dg_top,bench_cycles,81594
dg_top,bench_tile_cycles,3950
dg_top,cell_area_um2,1.22884e+06
dg_top,core_area_um2,7.22953e+06
dg_top,die_area_um2,7.46564e+06
dg_top,excepted_endpoints,3770
dg_top,exceptions,10
dg_top,hold_slack_ns,0.074891
dg_top,max_delays_ns,65.4
dg_top,period_ns,8.7
dg_top,power_mw,87.8783
dg_top,setup_slack_ns,0.641861
dg_top,synth_cells,41180
dg_top,timed_endpoints,59084
dg_top,wire_length_um,4.44233e+06
dg_top_eco,bench_cycles,81594
dg_top_eco,bench_tile_cycles,3950
dg_top_eco,cell_area_um2,1.2399e+06
dg_top_eco,core_area_um2,7.22953e+06
dg_top_eco,die_area_um2,7.46564e+06
dg_top_eco,excepted_endpoints,3890
dg_top_eco,exceptions,10
dg_top_eco,hold_slack_ns,0.0753
dg_top_eco,max_delays_ns,65.4
dg_top_eco,period_ns,8.7
dg_top_eco,power_mw,87.0681
dg_top_eco,setup_slack_ns,0.575553
dg_top_eco,synth_cells,41631
dg_top_eco,timed_endpoints,59444
dg_top_eco,wire_length_um,4.63088e+06
