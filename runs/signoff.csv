name,figure,value
dg_diffuse,bench_cycles,81594
dg_diffuse,bench_tile_cycles,3950
dg_diffuse,cell_area_um2,301506
dg_diffuse,core_area_um2,1.05028e+06
dg_diffuse,die_area_um2,1.08592e+06
dg_diffuse,excepted_endpoints,210
dg_diffuse,exceptions,4
dg_diffuse,hold_slack_ns,0.040665
dg_diffuse,max_delays_ns,8.7
dg_diffuse,period_ns,8.7
dg_diffuse,power_mw,17.7304
dg_diffuse,setup_slack_ns,1.1919
dg_diffuse,synth_cells,15712
dg_diffuse,timed_endpoints,10159
dg_diffuse,wire_length_um,897139
