name,figure,value
pfu_center,bench_cycles,53913
pfu_center,bench_pixels_per_cycle,0.9985
pfu_center,cell_area_um2,5010.11
pfu_center,core_area_um2,15347.5
pfu_center,die_area_um2,15638.5
pfu_center,excepted_endpoints,0
pfu_center,exceptions,3
pfu_center,hold_slack_ns,0.005247
pfu_center,period_ns,1.111
pfu_center,power_mw,40.4345
pfu_center,setup_slack_ns,0.006585
pfu_center,synth_cells,24604
pfu_center,timed_endpoints,31710
pfu_center,wire_length_um,432053
pfu_lane,bench_cycles,53913
pfu_lane,bench_pixels_per_cycle,0.9985
pfu_lane,cell_area_um2,4187.22
pfu_lane,core_area_um2,11449.4
pfu_lane,die_area_um2,11687
pfu_lane,excepted_endpoints,0
pfu_lane,exceptions,3
pfu_lane,hold_slack_ns,0.003737
pfu_lane,period_ns,1.111
pfu_lane,power_mw,22.1946
pfu_lane,setup_slack_ns,0.043532
pfu_lane,synth_cells,22682
pfu_lane,timed_endpoints,17088
pfu_lane,wire_length_um,166271
pfu_lane_b0,bench_cycles,53913
pfu_lane_b0,bench_pixels_per_cycle,0.9985
pfu_lane_b0,cell_area_um2,4187.22
pfu_lane_b0,core_area_um2,11449.4
pfu_lane_b0,die_area_um2,11687
pfu_lane_b0,excepted_endpoints,0
pfu_lane_b0,exceptions,3
pfu_lane_b0,hold_slack_ns,0.004331
pfu_lane_b0,period_ns,1.111
pfu_lane_b0,power_mw,22.2074
pfu_lane_b0,setup_slack_ns,0.043054
pfu_lane_b0,synth_cells,22794
pfu_lane_b0,timed_endpoints,17088
pfu_lane_b0,wire_length_um,168731
pfu_top,bench_cycles,27762
pfu_top,bench_pixels_per_cycle,1
pfu_top,cell_area_um2,3579.45
pfu_top,core_area_um2,80922.5
pfu_top,die_area_um2,81575.7
pfu_top,excepted_endpoints,276
pfu_top,exceptions,11
pfu_top,hold_slack_ns,-0.045964
pfu_top,max_delays_ns,1.111
pfu_top,period_ns,1.111
pfu_top,power_mw,159.65
pfu_top,setup_slack_ns,-0.080504
pfu_top,synth_cells,16278
pfu_top,timed_endpoints,24750
pfu_top,wire_length_um,480143
