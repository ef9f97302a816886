name,figure,value
btl_lane,bench_batch_cycles,288
btl_lane,bench_hotleaf_cycles,286
btl_lane,bench_step_cycles,11
btl_lane,cell_area_um2,4919.61
btl_lane,core_area_um2,29412.9
btl_lane,die_area_um2,29412.9
btl_lane,excepted_endpoints,0
btl_lane,exceptions,1
btl_lane,hold_slack_ns,0.010074
btl_lane,period_ns,1
btl_lane,power_mw,70.7883
btl_lane,setup_slack_ns,0.015688
btl_lane,synth_cells,25399
btl_lane,timed_endpoints,28616
btl_lane,wire_length_um,588416
btl_lane_eco,bench_batch_cycles,288
btl_lane_eco,bench_hotleaf_cycles,286
btl_lane_eco,bench_lower_bound_batch_cycles,288
btl_lane_eco,bench_lower_bound_step_cycles,11
btl_lane_eco,bench_step_cycles,11
btl_lane_eco,cell_area_um2,4919.61
btl_lane_eco,core_area_um2,29412.9
btl_lane_eco,die_area_um2,29412.9
btl_lane_eco,eco_cells_changed,0
btl_lane_eco,excepted_endpoints,0
btl_lane_eco,exceptions,1
btl_lane_eco,hold_slack_ns,0.010074
btl_lane_eco,period_ns,1
btl_lane_eco,power_mw,70.7888
btl_lane_eco,setup_slack_ns,0.015688
btl_lane_eco,synth_cells,25424
btl_lane_eco,timed_endpoints,28616
btl_lane_eco,wire_length_um,588518
btl_lane_g11,bench_batch_cycles,290
btl_lane_g11,bench_hotleaf_cycles,288
btl_lane_g11,bench_step_cycles,11
btl_lane_g11,cell_area_um2,4965.41
btl_lane_g11,core_area_um2,29412.9
btl_lane_g11,die_area_um2,29412.9
btl_lane_g11,excepted_endpoints,0
btl_lane_g11,exceptions,1
btl_lane_g11,hold_slack_ns,0.005789
btl_lane_g11,period_ns,0.909
btl_lane_g11,power_mw,77.5061
btl_lane_g11,setup_slack_ns,0.011233
btl_lane_g11,synth_cells,25429
btl_lane_g11,timed_endpoints,28616
btl_lane_g11,wire_length_um,579306
btl_lane_g11_eco,bench_batch_cycles,290
btl_lane_g11_eco,bench_hotleaf_cycles,288
btl_lane_g11_eco,bench_lower_bound_batch_cycles,290
btl_lane_g11_eco,bench_lower_bound_step_cycles,11
btl_lane_g11_eco,bench_step_cycles,11
btl_lane_g11_eco,cell_area_um2,4965.41
btl_lane_g11_eco,core_area_um2,29412.9
btl_lane_g11_eco,die_area_um2,29412.9
btl_lane_g11_eco,eco_cells_changed,0
btl_lane_g11_eco,excepted_endpoints,0
btl_lane_g11_eco,exceptions,1
btl_lane_g11_eco,hold_slack_ns,0.005789
btl_lane_g11_eco,period_ns,0.909
btl_lane_g11_eco,power_mw,77.5064
btl_lane_g11_eco,setup_slack_ns,0.007745
btl_lane_g11_eco,synth_cells,25300
btl_lane_g11_eco,timed_endpoints,28616
btl_lane_g11_eco,wire_length_um,579364
btl_tile,bench_batch_cycles,288
btl_tile,bench_hotleaf_cycles,286
btl_tile,bench_step_cycles,11
btl_tile,cell_area_um2,9912.8
btl_tile,core_area_um2,160707
btl_tile,die_area_um2,160707
btl_tile,excepted_endpoints,640
btl_tile,exceptions,7
btl_tile,hold_slack_ns,0.016886
btl_tile,max_delays_ns,1
btl_tile,period_ns,1
btl_tile,power_mw,366.195
btl_tile,setup_slack_ns,0.029982
btl_tile,synth_cells,37113
btl_tile,timed_endpoints,62430
btl_tile,wire_length_um,1.59906e+06
btl_tile_eco,bench_batch_cycles,288
btl_tile_eco,bench_hotleaf_cycles,286
btl_tile_eco,bench_lower_bound_batch_cycles,288
btl_tile_eco,bench_lower_bound_step_cycles,11
btl_tile_eco,bench_step_cycles,11
btl_tile_eco,cell_area_um2,9912.8
btl_tile_eco,core_area_um2,160707
btl_tile_eco,die_area_um2,160707
btl_tile_eco,eco_cells_changed,0
btl_tile_eco,excepted_endpoints,640
btl_tile_eco,exceptions,7
btl_tile_eco,hold_slack_ns,0.016886
btl_tile_eco,max_delays_ns,1
btl_tile_eco,period_ns,1
btl_tile_eco,power_mw,366.197
btl_tile_eco,setup_slack_ns,0.029982
btl_tile_eco,synth_cells,37113
btl_tile_eco,timed_endpoints,62430
btl_tile_eco,wire_length_um,1.59906e+06
btl_tile_g11,bench_batch_cycles,290
btl_tile_g11,bench_hotleaf_cycles,288
btl_tile_g11,bench_step_cycles,11
btl_tile_g11,cell_area_um2,11244.2
btl_tile_g11,core_area_um2,160707
btl_tile_g11,die_area_um2,160707
btl_tile_g11,excepted_endpoints,724
btl_tile_g11,exceptions,9
btl_tile_g11,hold_slack_ns,0.013283
btl_tile_g11,max_delays_ns,0.909
btl_tile_g11,period_ns,0.909
btl_tile_g11,power_mw,402.891
btl_tile_g11,setup_slack_ns,0.010341
btl_tile_g11,synth_cells,40227
btl_tile_g11,timed_endpoints,68132
btl_tile_g11,wire_length_um,1.56839e+06
btl_tile_g11_eco,bench_batch_cycles,290
btl_tile_g11_eco,bench_hotleaf_cycles,288
btl_tile_g11_eco,bench_lower_bound_batch_cycles,290
btl_tile_g11_eco,bench_lower_bound_step_cycles,11
btl_tile_g11_eco,bench_step_cycles,11
btl_tile_g11_eco,cell_area_um2,11244.2
btl_tile_g11_eco,core_area_um2,160707
btl_tile_g11_eco,die_area_um2,160707
btl_tile_g11_eco,eco_cells_changed,0
btl_tile_g11_eco,excepted_endpoints,724
btl_tile_g11_eco,exceptions,9
btl_tile_g11_eco,hold_slack_ns,0.013283
btl_tile_g11_eco,max_delays_ns,0.909
btl_tile_g11_eco,period_ns,0.909
btl_tile_g11_eco,power_mw,402.892
btl_tile_g11_eco,setup_slack_ns,0.010341
btl_tile_g11_eco,synth_cells,40227
btl_tile_g11_eco,timed_endpoints,68132
btl_tile_g11_eco,wire_length_um,1.56839e+06
