name,figure,value
engine,bench_cycles,36791
engine,bench_input_channels,6
engine,cell_area_um2,7512.32
engine,core_area_um2,293163
engine,die_area_um2,295650
engine,excepted_endpoints,470
engine,exceptions,11
engine,hold_slack_ns,0.012216
engine,layer_bound_ratio,0.919775
engine,max_delays_ns,1
engine,period_ns,1
engine,power_mw,383.029
engine,setup_slack_ns,0.036998
engine,synth_cells,40354
engine,timed_endpoints,42932
engine,wire_length_um,1.30962e+06
tile,bench_cycles,36791
tile,bench_input_channels,6
tile,cell_area_um2,5932.53
tile,core_area_um2,9629.8
tile,die_area_um2,10064.4
tile,excepted_endpoints,0
tile,exceptions,3
tile,hold_slack_ns,0.005751
tile,period_ns,1
tile,power_mw,17.5204
tile,setup_slack_ns,0.022626
tile,synth_cells,41122
tile,timed_endpoints,22252
tile,wire_length_um,171511
