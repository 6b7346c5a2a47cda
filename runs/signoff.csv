name,figure,value
pfu_center,bench_cycles,27762
pfu_center,bench_pixels_per_cycle,1
pfu_center,cell_area_um2,4838.43
pfu_center,core_area_um2,14748.4
pfu_center,die_area_um2,15030.8
pfu_center,excepted_endpoints,0
pfu_center,exceptions,3
pfu_center,hold_slack_ns,-0.008561
pfu_center,period_ns,1.111
pfu_center,power_mw,40.2054
pfu_center,setup_slack_ns,5.6e-05
pfu_center,synth_cells,24604
pfu_center,timed_endpoints,31710
pfu_center,wire_length_um,436310
pfu_lane,bench_cycles,27762
pfu_lane,bench_pixels_per_cycle,1
pfu_lane,cell_area_um2,4044.77
pfu_lane,core_area_um2,10761.7
pfu_lane,die_area_um2,10993.1
pfu_lane,excepted_endpoints,0
pfu_lane,exceptions,3
pfu_lane,hold_slack_ns,-0.00369
pfu_lane,period_ns,1.111
pfu_lane,power_mw,21.8329
pfu_lane,setup_slack_ns,0.036997
pfu_lane,synth_cells,22682
pfu_lane,timed_endpoints,17088
pfu_lane,wire_length_um,160245
