name,figure,value
dg_diffuse,bench_cycles,81534
dg_diffuse,bench_tile_cycles,3888
dg_diffuse,cell_area_um2,316687
dg_diffuse,core_area_um2,1.05293e+06
dg_diffuse,die_area_um2,1.08857e+06
dg_diffuse,excepted_endpoints,228
dg_diffuse,exceptions,4
dg_diffuse,hold_slack_ns,0.053498
dg_diffuse,max_delays_ns,8.7
dg_diffuse,period_ns,8.7
dg_diffuse,power_mw,14.5538
dg_diffuse,setup_slack_ns,1.54361
dg_diffuse,synth_cells,16628
dg_diffuse,timed_endpoints,10223
dg_diffuse,wire_length_um,1.02169e+06
dg_diffuse_125,bench_cycles,81534
dg_diffuse_125,bench_tile_cycles,3888
dg_diffuse_125,cell_area_um2,316687
dg_diffuse_125,core_area_um2,1.05293e+06
dg_diffuse_125,die_area_um2,1.08857e+06
dg_diffuse_125,excepted_endpoints,228
dg_diffuse_125,exceptions,4
dg_diffuse_125,hold_slack_ns,0.053498
dg_diffuse_125,max_delays_ns,16.7
dg_diffuse_125,period_ns,8
dg_diffuse_125,power_mw,15.7694
dg_diffuse_125,setup_slack_ns,0.843612
dg_diffuse_125,synth_cells,16628
dg_diffuse_125,timed_endpoints,10223
dg_diffuse_125,wire_length_um,1.02169e+06
dg_top,bench_cycles,81534
dg_top,bench_tile_cycles,3888
dg_top,cell_area_um2,1.32425e+06
dg_top,core_area_um2,7.22953e+06
dg_top,die_area_um2,7.46564e+06
dg_top,excepted_endpoints,3910
dg_top,exceptions,10
dg_top,hold_slack_ns,0.068182
dg_top,max_delays_ns,65.4
dg_top,period_ns,8.7
dg_top,power_mw,86.6677
dg_top,setup_slack_ns,1.53152
dg_top,synth_cells,43240
dg_top,timed_endpoints,63604
dg_top,wire_length_um,4.60859e+06
dg_top_125,bench_cycles,81534
dg_top_125,bench_tile_cycles,3888
dg_top_125,cell_area_um2,1.32425e+06
dg_top_125,core_area_um2,7.22953e+06
dg_top_125,die_area_um2,7.46564e+06
dg_top_125,excepted_endpoints,3910
dg_top_125,exceptions,10
dg_top_125,hold_slack_ns,0.068182
dg_top_125,max_delays_ns,89.4
dg_top_125,period_ns,8
dg_top_125,power_mw,93.9397
dg_top_125,setup_slack_ns,0.831517
dg_top_125,synth_cells,43240
dg_top_125,timed_endpoints,63604
dg_top_125,wire_length_um,4.60859e+06
