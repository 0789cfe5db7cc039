name,figure,value
icterine_soa,bench_capture_interval_cycles,328.5
icterine_soa,bench_delay_error_msamples,13
icterine_soa,bench_gain_error_mdb,20
icterine_soa,bench_lane_capture_cycles,2628
icterine_soa,cell_area_um2,15550.1
icterine_soa,core_area_um2,340701
icterine_soa,die_area_um2,345764
icterine_soa,excepted_endpoints,402
icterine_soa,exceptions,14
icterine_soa,hold_slack_ns,0.00654
icterine_soa,max_delays_ns,14.4445
icterine_soa,period_ns,0.8889
icterine_soa,power_mw,562.898
icterine_soa,setup_slack_ns,0.023296
icterine_soa,synth_cells,87745
icterine_soa,timed_endpoints,53389
icterine_soa,wire_length_um,2.13536e+06
soa_lane,bench_capture_interval_cycles,328.5
soa_lane,bench_delay_error_msamples,13
soa_lane,bench_gain_error_mdb,20
soa_lane,bench_lane_capture_cycles,2628
soa_lane,cell_area_um2,15116.7
soa_lane,core_area_um2,23414.1
soa_lane,die_area_um2,24082.6
soa_lane,excepted_endpoints,0
soa_lane,exceptions,4
soa_lane,hold_slack_ns,0.004113
soa_lane,period_ns,0.8889
soa_lane,power_mw,54.6611
soa_lane,setup_slack_ns,0.007539
soa_lane,synth_cells,100042
soa_lane,timed_endpoints,61110
soa_lane,wire_length_um,542699
