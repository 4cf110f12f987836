name,figure,value
curlew_cfe,bench_cycles,131672
curlew_cfe,bench_lanes,1
curlew_cfe,bench_pixels_per_cycle,0.25
curlew_cfe,bench_samples_per_cycle,1
curlew_cfe,cell_area_um2,6499.59
curlew_cfe,core_area_um2,34737.8
curlew_cfe,die_area_um2,36405.8
curlew_cfe,excepted_endpoints,412
curlew_cfe,exceptions,15
curlew_cfe,hold_slack_ns,0.012397
curlew_cfe,logic_power_mw,16.6521
curlew_cfe,max_delays_ns,1
curlew_cfe,period_ns,1
curlew_cfe,pixel_rate_per_lane,0.25
curlew_cfe,power_mw,83.8409
curlew_cfe,sample_rate_per_lane,1
curlew_cfe,setup_slack_ns,0.028148
curlew_cfe,synth_cells,43378
curlew_cfe,timed_endpoints,31628
curlew_cfe,wire_length_um,296854
curlew_cfe_eco,bench_cycles,131672
curlew_cfe_eco,bench_lanes,1
curlew_cfe_eco,bench_pixels_per_cycle,0.25
curlew_cfe_eco,bench_samples_per_cycle,1
curlew_cfe_eco,cell_area_um2,6499.59
curlew_cfe_eco,core_area_um2,34737.8
curlew_cfe_eco,die_area_um2,36405.8
curlew_cfe_eco,eco_cells,0
curlew_cfe_eco,excepted_endpoints,412
curlew_cfe_eco,exceptions,15
curlew_cfe_eco,hold_slack_ns,0.012397
curlew_cfe_eco,logic_power_mw,16.66
curlew_cfe_eco,max_delays_ns,1
curlew_cfe_eco,metal_only,0
curlew_cfe_eco,period_ns,1
curlew_cfe_eco,pixel_rate_per_lane,0.25
curlew_cfe_eco,power_mw,83.8488
curlew_cfe_eco,sample_rate_per_lane,1
curlew_cfe_eco,setup_slack_ns,0.028881
curlew_cfe_eco,synth_cells,43390
curlew_cfe_eco,timed_endpoints,31638
curlew_cfe_eco,wire_length_um,298005
