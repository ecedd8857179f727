name,figure,value
ric,aspect_ratio,1.8
ric,bench_column_cycles,384
ric,bench_lanes,2
ric,bench_mixed_column_cycles,336.58
ric,cell_area_um2,11948.9
ric,column_cycles_x_lanes,768
ric,core_area_um2,27887
ric,die_area_um2,28863.3
ric,excepted_endpoints,1072
ric,exceptions,20
ric,hold_slack_ns,0.010808
ric,max_delays_ns,11.25
ric,period_ns,1.25
ric,power_mw,52.2712
ric,setup_slack_ns,0.094073
ric,synth_cells,71866
ric,timed_endpoints,45374
ric,wire_length_um,476270
