name,figure,value
btl_lane,bench_batch_cycles,288
btl_lane,bench_hotleaf_cycles,286
btl_lane,bench_step_cycles,11
btl_lane,cell_area_um2,4497.45
btl_lane,core_area_um2,29412.9
btl_lane,die_area_um2,29412.9
btl_lane,excepted_endpoints,0
btl_lane,exceptions,1
btl_lane,hold_slack_ns,0.007261
btl_lane,period_ns,1
btl_lane,power_mw,69.7882
btl_lane,setup_slack_ns,0.008141
btl_lane,synth_cells,23464
btl_lane,timed_endpoints,26714
btl_lane,wire_length_um,577934
btl_tile,bench_batch_cycles,288
btl_tile,bench_hotleaf_cycles,286
btl_tile,bench_step_cycles,11
btl_tile,cell_area_um2,9458.13
btl_tile,core_area_um2,160707
btl_tile,die_area_um2,160707
btl_tile,excepted_endpoints,636
btl_tile,exceptions,7
btl_tile,hold_slack_ns,0.008034
btl_tile,max_delays_ns,1
btl_tile,period_ns,1
btl_tile,power_mw,359.266
btl_tile,setup_slack_ns,0.013962
btl_tile,synth_cells,27192
btl_tile,timed_endpoints,54108
btl_tile,wire_length_um,1.45884e+06
