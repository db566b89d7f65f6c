name,figure,value
amp_model,bench_partition_cycles_per_sample,2
amp_model,cell_area_um2,456162
amp_model,core_area_um2,868584
amp_model,die_area_um2,909060
amp_model,excepted_endpoints,4554
amp_model,exceptions,16
amp_model,hold_slack_ns,0.134862
amp_model,max_delays_ns,7.518
amp_model,period_ns,7.518
amp_model,power_mw,29.9057
amp_model,setup_slack_ns,0.299972
amp_model,synth_cells,31310
amp_model,timed_endpoints,13024
amp_model,wire_length_um,1.35075e+06
mimetite,bench_carrier_latency_cycles,25
mimetite,bench_cycles,16549
mimetite,bench_port_cycles_per_sample,2
mimetite,bench_workload_window_end_ns,75935.6
mimetite,bench_workload_window_start_ns,60899.6
mimetite,cell_area_um2,391978
mimetite,core_area_um2,6.05815e+06
mimetite,die_area_um2,6.17518e+06
mimetite,excepted_endpoints,5752
mimetite,exceptions,16
mimetite,hold_slack_ns,0.068781
mimetite,max_delays_ns,7.518
mimetite,period_ns,7.518
mimetite,port_rate_msps,66.507
mimetite,power_mw,205.815
mimetite,setup_slack_ns,0.941906
mimetite,synth_cells,17408
mimetite,timed_endpoints,18632
mimetite,wire_length_um,1.76799e+06
mimetite_clip_flag,bench_carrier_latency_cycles,25
mimetite_clip_flag,bench_cycles,17145
mimetite_clip_flag,bench_port_cycles_per_sample,2
mimetite_clip_flag,bench_workload_window_end_ns,75935.6
mimetite_clip_flag,bench_workload_window_start_ns,60899.6
mimetite_clip_flag,cell_area_um2,391978
mimetite_clip_flag,core_area_um2,6.05815e+06
mimetite_clip_flag,die_area_um2,6.17518e+06
mimetite_clip_flag,excepted_endpoints,5760
mimetite_clip_flag,exceptions,16
mimetite_clip_flag,hold_slack_ns,0.06881
mimetite_clip_flag,max_delays_ns,7.518
mimetite_clip_flag,period_ns,7.518
mimetite_clip_flag,port_rate_msps,66.507
mimetite_clip_flag,power_mw,205.932
mimetite_clip_flag,setup_slack_ns,0.914557
mimetite_clip_flag,synth_cells,17449
mimetite_clip_flag,timed_endpoints,18648
mimetite_clip_flag,wire_length_um,1.77729e+06
