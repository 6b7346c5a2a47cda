name,figure,value
pfu_center,bench_cycles,53913
pfu_center,bench_pixels_per_cycle,0.9985
pfu_center,cell_area_um2,5007.62
pfu_center,core_area_um2,15347.5
pfu_center,die_area_um2,15638.5
pfu_center,excepted_endpoints,8
pfu_center,exceptions,4
pfu_center,hold_slack_ns,0.00838
pfu_center,period_ns,1.111
pfu_center,power_mw,40.4301
pfu_center,setup_slack_ns,0.014914
pfu_center,synth_cells,24604
pfu_center,timed_endpoints,31702
pfu_center,wire_length_um,439383
pfu_lane,bench_cycles,53913
pfu_lane,bench_pixels_per_cycle,0.9985
pfu_lane,cell_area_um2,4202.07
pfu_lane,core_area_um2,11449.4
pfu_lane,die_area_um2,11687
pfu_lane,excepted_endpoints,8
pfu_lane,exceptions,4
pfu_lane,hold_slack_ns,0.0078
pfu_lane,period_ns,1.111
pfu_lane,power_mw,22.2501
pfu_lane,setup_slack_ns,0.016182
pfu_lane,synth_cells,22682
pfu_lane,timed_endpoints,17080
pfu_lane,wire_length_um,170201
pfu_lane_b0,bench_cycles,53913
pfu_lane_b0,bench_pixels_per_cycle,0.9985
pfu_lane_b0,cell_area_um2,4202.07
pfu_lane_b0,core_area_um2,11449.4
pfu_lane_b0,die_area_um2,11687
pfu_lane_b0,excepted_endpoints,8
pfu_lane_b0,exceptions,4
pfu_lane_b0,hold_slack_ns,0.007819
pfu_lane_b0,period_ns,1.111
pfu_lane_b0,power_mw,22.2633
pfu_lane_b0,setup_slack_ns,0.016061
pfu_lane_b0,synth_cells,22794
pfu_lane_b0,timed_endpoints,17080
pfu_lane_b0,wire_length_um,172608
pfu_top,bench_cycles,53913
pfu_top,bench_pixels_per_cycle,0.9985
pfu_top,cell_area_um2,3896.77
pfu_top,core_area_um2,88023.5
pfu_top,die_area_um2,88704.7
pfu_top,die_aspect,2
pfu_top,excepted_endpoints,324
pfu_top,exceptions,12
pfu_top,hold_slack_ns,0.003579
pfu_top,max_delays_ns,1.111
pfu_top,period_ns,1.111
pfu_top,power_mw,160.342
pfu_top,setup_slack_ns,0.012843
pfu_top,synth_cells,16275
pfu_top,timed_endpoints,24710
pfu_top,wire_length_um,472293
pfu_top_b0,bench_cycles,53913
pfu_top_b0,bench_pixels_per_cycle,0.9985
pfu_top_b0,cell_area_um2,3896.77
pfu_top_b0,core_area_um2,88023.5
pfu_top_b0,die_area_um2,88704.7
pfu_top_b0,die_aspect,2
pfu_top_b0,excepted_endpoints,324
pfu_top_b0,exceptions,12
pfu_top_b0,hold_slack_ns,0.004114
pfu_top_b0,max_delays_ns,1.111
pfu_top_b0,period_ns,1.111
pfu_top_b0,power_mw,160.402
pfu_top_b0,setup_slack_ns,0.002651
pfu_top_b0,synth_cells,16299
pfu_top_b0,timed_endpoints,24714
pfu_top_b0,wire_length_um,474450
