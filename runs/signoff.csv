name,figure,value
lce,bench_cycles,22545
lce,bench_pixels,45056
lce,cell_area_um2,10904.1
lce,core_area_um2,28185.6
lce,die_area_um2,28993.2
lce,excepted_endpoints,258
lce,exceptions,8
lce,hold_slack_ns,0.00562
lce,max_delays_ns,0.941
lce,period_ns,0.941
lce,power_mw,100.048
lce,setup_slack_ns,0.082746
lce,synth_cells,76164
lce,throughput_gpix_s,2.1234
lce,timed_endpoints,43078
lce,wire_length_um,361860
lce-1125,bench_cycles,22545
lce-1125,bench_pixels,45056
lce-1125,cell_area_um2,11318
lce-1125,core_area_um2,28185.6
lce-1125,die_area_um2,28993.2
lce-1125,excepted_endpoints,308
lce-1125,exceptions,8
lce-1125,hold_slack_ns,0.012116
lce-1125,max_delays_ns,0.888
lce-1125,period_ns,0.888
lce-1125,power_mw,106.353
lce-1125,setup_slack_ns,0.045654
lce-1125,synth_cells,78108
lce-1125,throughput_gpix_s,2.2483
lce-1125,timed_endpoints,43384
lce-1125,wire_length_um,374190
lce-eco,bench_cycles,22545
lce-eco,bench_pixels,45056
lce-eco,cell_area_um2,10986.3
lce-eco,core_area_um2,28185.6
lce-eco,die_area_um2,28993.2
lce-eco,excepted_endpoints,308
lce-eco,exceptions,8
lce-eco,hold_slack_ns,0.010349
lce-eco,max_delays_ns,0.941
lce-eco,period_ns,0.941
lce-eco,power_mw,100.136
lce-eco,setup_slack_ns,0.02015
lce-eco,synth_cells,78108
lce-eco,throughput_gpix_s,2.1234
lce-eco,timed_endpoints,43384
lce-eco,wire_length_um,375373
