name,figure,value
soa_lane,bench_capture_interval_cycles,400
soa_lane,bench_delay_error_msamples,13
soa_lane,bench_gain_error_mdb,20
soa_lane,bench_lane_capture_cycles,2716
soa_lane,cell_area_um2,15170
soa_lane,core_area_um2,23414.1
soa_lane,die_area_um2,24082.6
soa_lane,excepted_endpoints,0
soa_lane,exceptions,4
soa_lane,hold_slack_ns,-0.41112
soa_lane,period_ns,0.8889
soa_lane,power_mw,54.6449
soa_lane,setup_slack_ns,-0.015379
soa_lane,synth_cells,100144
soa_lane,timed_endpoints,61120
soa_lane,wire_length_um,562780
