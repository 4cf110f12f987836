name,figure,value
curlew_cfe,bench_cycles,66139
curlew_cfe,bench_lanes,2
curlew_cfe,bench_pixels_per_cycle,0.5
curlew_cfe,bench_samples_per_cycle,2
curlew_cfe,cell_area_um2,10270.3
curlew_cfe,core_area_um2,40107.9
curlew_cfe,die_area_um2,41898.7
curlew_cfe,excepted_endpoints,412
curlew_cfe,exceptions,15
curlew_cfe,hold_slack_ns,9.1e-05
curlew_cfe,max_delays_ns,1
curlew_cfe,period_ns,1
curlew_cfe,pixel_rate_per_lane,0.25
curlew_cfe,power_mw,104.238
curlew_cfe,sample_rate_per_lane,1
curlew_cfe,setup_slack_ns,0.041755
curlew_cfe,synth_cells,67114
curlew_cfe,timed_endpoints,41368
curlew_cfe,wire_length_um,374325
