name,figure,value
tsf_slice,bench_bist_from_ns,29035.8
tsf_slice,bench_bist_to_ns,50633.2
tsf_slice,bench_egress_gbps,4.4805
tsf_slice,bench_frame_slots,64
tsf_slice,bench_latency_cycles,76
tsf_slice,bench_traffic_from_ns,28164.5
tsf_slice,bench_traffic_to_ns,46440.9
tsf_slice,cell_area_um2,855025
tsf_slice,core_area_um2,3.63204e+06
tsf_slice,die_area_um2,3.71953e+06
tsf_slice,excepted_endpoints,38080
tsf_slice,exceptions,28
tsf_slice,hold_slack_ns,0.07233
tsf_slice,latency_over_frame_cycles,12
tsf_slice,max_delays_ns,7.142
tsf_slice,period_ns,7.142
tsf_slice,power_mw,111.8
tsf_slice,setup_slack_ns,0.596331
tsf_slice,synth_cells,22916
tsf_slice,timed_endpoints,144968
tsf_slice,wire_length_um,3.20901e+06
tsf_slice_eco1,bench_bist_from_ns,29035.8
tsf_slice_eco1,bench_bist_to_ns,50561.8
tsf_slice_eco1,bench_egress_gbps,4.4805
tsf_slice_eco1,bench_frame_slots,64
tsf_slice_eco1,bench_latency_cycles,76
tsf_slice_eco1,bench_traffic_from_ns,28164.5
tsf_slice_eco1,bench_traffic_to_ns,46440.9
tsf_slice_eco1,cell_area_um2,877097
tsf_slice_eco1,core_area_um2,3.63204e+06
tsf_slice_eco1,die_area_um2,3.71953e+06
tsf_slice_eco1,excepted_endpoints,38822
tsf_slice_eco1,exceptions,30
tsf_slice_eco1,hold_slack_ns,0.072146
tsf_slice_eco1,latency_over_frame_cycles,12
tsf_slice_eco1,max_delays_ns,7.142
tsf_slice_eco1,period_ns,7.142
tsf_slice_eco1,power_mw,113.765
tsf_slice_eco1,setup_slack_ns,0.5876
tsf_slice_eco1,synth_cells,24047
tsf_slice_eco1,timed_endpoints,146953
tsf_slice_eco1,wire_length_um,3.55625e+06
