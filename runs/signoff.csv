name,figure,value
btl_lane,bench_batch_cycles,288
btl_lane,bench_hotleaf_cycles,286
btl_lane,bench_step_cycles,11
btl_lane,cell_area_um2,4554.28
btl_lane,core_area_um2,29412.9
btl_lane,die_area_um2,29412.9
btl_lane,excepted_endpoints,0
btl_lane,exceptions,1
btl_lane,hold_slack_ns,0.008888
btl_lane,period_ns,1
btl_lane,power_mw,69.8252
btl_lane,setup_slack_ns,0.021817
btl_lane,synth_cells,23464
btl_lane,timed_endpoints,26768
btl_lane,wire_length_um,558697
btl_lane_eco,bench_batch_cycles,288
btl_lane_eco,bench_hotleaf_cycles,286
btl_lane_eco,bench_lower_bound_batch_cycles,288
btl_lane_eco,bench_lower_bound_step_cycles,11
btl_lane_eco,bench_step_cycles,11
btl_lane_eco,cell_area_um2,4554.28
btl_lane_eco,core_area_um2,29412.9
btl_lane_eco,die_area_um2,29412.9
btl_lane_eco,eco_cells_changed,0
btl_lane_eco,excepted_endpoints,0
btl_lane_eco,exceptions,1
btl_lane_eco,hold_slack_ns,0.008888
btl_lane_eco,period_ns,1
btl_lane_eco,power_mw,69.8256
btl_lane_eco,setup_slack_ns,0.019219
btl_lane_eco,synth_cells,23584
btl_lane_eco,timed_endpoints,26768
btl_lane_eco,wire_length_um,558898
btl_lane_g11,bench_batch_cycles,290
btl_lane_g11,bench_hotleaf_cycles,288
btl_lane_g11,bench_step_cycles,11
btl_lane_g11,cell_area_um2,4611.65
btl_lane_g11,core_area_um2,29412.9
btl_lane_g11,die_area_um2,29412.9
btl_lane_g11,excepted_endpoints,0
btl_lane_g11,exceptions,1
btl_lane_g11,hold_slack_ns,0.008366
btl_lane_g11,period_ns,0.909
btl_lane_g11,power_mw,76.6781
btl_lane_g11,setup_slack_ns,0.007348
btl_lane_g11,synth_cells,23725
btl_lane_g11,timed_endpoints,26768
btl_lane_g11,wire_length_um,570981
btl_lane_g11_eco,bench_batch_cycles,290
btl_lane_g11_eco,bench_hotleaf_cycles,288
btl_lane_g11_eco,bench_lower_bound_batch_cycles,290
btl_lane_g11_eco,bench_lower_bound_step_cycles,11
btl_lane_g11_eco,bench_step_cycles,11
btl_lane_g11_eco,cell_area_um2,4611.65
btl_lane_g11_eco,core_area_um2,29412.9
btl_lane_g11_eco,die_area_um2,29412.9
btl_lane_g11_eco,eco_cells_changed,0
btl_lane_g11_eco,excepted_endpoints,0
btl_lane_g11_eco,exceptions,1
btl_lane_g11_eco,hold_slack_ns,0.010199
btl_lane_g11_eco,period_ns,0.909
btl_lane_g11_eco,power_mw,76.6787
btl_lane_g11_eco,setup_slack_ns,0.010276
btl_lane_g11_eco,synth_cells,23783
btl_lane_g11_eco,timed_endpoints,26768
btl_lane_g11_eco,wire_length_um,571229
btl_tile,bench_batch_cycles,288
btl_tile,bench_hotleaf_cycles,286
btl_tile,bench_step_cycles,11
btl_tile,cell_area_um2,8441.41
btl_tile,core_area_um2,160707
btl_tile,die_area_um2,160707
btl_tile,excepted_endpoints,636
btl_tile,exceptions,7
btl_tile,hold_slack_ns,0.016443
btl_tile,max_delays_ns,1
btl_tile,period_ns,1
btl_tile,power_mw,359.133
btl_tile,setup_slack_ns,0.016388
btl_tile,synth_cells,27192
btl_tile,timed_endpoints,54230
btl_tile,wire_length_um,1.46583e+06
btl_tile_eco,bench_batch_cycles,288
btl_tile_eco,bench_hotleaf_cycles,286
btl_tile_eco,bench_lower_bound_batch_cycles,288
btl_tile_eco,bench_lower_bound_step_cycles,11
btl_tile_eco,bench_step_cycles,11
btl_tile_eco,cell_area_um2,8441.41
btl_tile_eco,core_area_um2,160707
btl_tile_eco,die_area_um2,160707
btl_tile_eco,eco_cells_changed,0
btl_tile_eco,excepted_endpoints,636
btl_tile_eco,exceptions,7
btl_tile_eco,hold_slack_ns,0.016443
btl_tile_eco,max_delays_ns,1
btl_tile_eco,period_ns,1
btl_tile_eco,power_mw,359.135
btl_tile_eco,setup_slack_ns,0.016388
btl_tile_eco,synth_cells,27192
btl_tile_eco,timed_endpoints,54230
btl_tile_eco,wire_length_um,1.46583e+06
btl_tile_g11,bench_batch_cycles,290
btl_tile_g11,bench_hotleaf_cycles,288
btl_tile_g11,bench_step_cycles,11
btl_tile_g11,cell_area_um2,9453.28
btl_tile_g11,core_area_um2,160707
btl_tile_g11,die_area_um2,160707
btl_tile_g11,excepted_endpoints,724
btl_tile_g11,exceptions,9
btl_tile_g11,hold_slack_ns,0.013218
btl_tile_g11,max_delays_ns,0.909
btl_tile_g11,period_ns,0.909
btl_tile_g11,power_mw,395.545
btl_tile_g11,setup_slack_ns,0.013867
btl_tile_g11,synth_cells,30789
btl_tile_g11,timed_endpoints,59924
btl_tile_g11,wire_length_um,1.49087e+06
btl_tile_g11_eco,bench_batch_cycles,290
btl_tile_g11_eco,bench_hotleaf_cycles,288
btl_tile_g11_eco,bench_lower_bound_batch_cycles,290
btl_tile_g11_eco,bench_lower_bound_step_cycles,11
btl_tile_g11_eco,bench_step_cycles,11
btl_tile_g11_eco,cell_area_um2,9453.28
btl_tile_g11_eco,core_area_um2,160707
btl_tile_g11_eco,die_area_um2,160707
btl_tile_g11_eco,eco_cells_changed,0
btl_tile_g11_eco,excepted_endpoints,724
btl_tile_g11_eco,exceptions,9
btl_tile_g11_eco,hold_slack_ns,0.013218
btl_tile_g11_eco,max_delays_ns,0.909
btl_tile_g11_eco,period_ns,0.909
btl_tile_g11_eco,power_mw,395.548
btl_tile_g11_eco,setup_slack_ns,0.013867
btl_tile_g11_eco,synth_cells,30789
btl_tile_g11_eco,timed_endpoints,59924
btl_tile_g11_eco,wire_length_um,1.49087e+06
