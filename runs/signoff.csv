name,figure,value
tsf_slice,bench_bist_from_ns,29035.8
tsf_slice,bench_bist_to_ns,50561.8
tsf_slice,bench_egress_gbps,4.4805
tsf_slice,bench_force_idle_edge,4
tsf_slice,bench_frame_slots,64
tsf_slice,bench_latency_cycles,76
tsf_slice,bench_traffic_from_ns,28164.5
tsf_slice,bench_traffic_to_ns,46440.9
tsf_slice,cell_area_um2,962793
tsf_slice,core_area_um2,3.63204e+06
tsf_slice,die_area_um2,3.71953e+06
tsf_slice,excepted_endpoints,47832
tsf_slice,exceptions,30
tsf_slice,hold_slack_ns,0.094463
tsf_slice,latency_over_frame_cycles,12
tsf_slice,max_delays_ns,7.142
tsf_slice,period_ns,7.142
tsf_slice,power_mw,106.268
tsf_slice,setup_slack_ns,0.96401
tsf_slice,synth_cells,31266
tsf_slice,timed_endpoints,142359
tsf_slice,wire_length_um,3.67279e+06
