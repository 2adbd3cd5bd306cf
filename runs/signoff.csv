name,figure,value
dbe_tile,bench_cycles,11898
dbe_tile,bench_pixels_per_cycle,32
dbe_tile,bench_workload_start_ns,4193
dbe_tile,cell_area_um2,2007.52
dbe_tile,core_area_um2,3327.24
dbe_tile,die_area_um2,3584.67
dbe_tile,excepted_endpoints,0
dbe_tile,exceptions,2
dbe_tile,hold_slack_ns,0.012805
dbe_tile,period_ns,0.889
dbe_tile,power_mw,3.41234
dbe_tile,setup_slack_ns,0.066604
dbe_tile,synth_cells,15396
dbe_tile,timed_endpoints,6696
dbe_tile,wire_length_um,71973.6
dbe_top,bench_cycles,11898
dbe_top,bench_pixels_per_cycle,32
dbe_top,bench_workload_start_ns,4193
dbe_top,cell_area_um2,3008.34
dbe_top,core_area_um2,120205
dbe_top,die_area_um2,123405
dbe_top,excepted_endpoints,140
dbe_top,exceptions,18
dbe_top,hold_slack_ns,0.001389
dbe_top,max_delays_ns,0.889
dbe_top,period_ns,0.889
dbe_top,power_mw,134.161
dbe_top,setup_slack_ns,0.016024
dbe_top,synth_cells,8864
dbe_top,timed_endpoints,16132
dbe_top,wire_length_um,464283
