name,figure,value
amp_model,bench_partition_cycles_per_sample,2
amp_model,cell_area_um2,448817
amp_model,core_area_um2,868584
amp_model,die_area_um2,909060
amp_model,excepted_endpoints,4266
amp_model,exceptions,16
amp_model,hold_slack_ns,0.130941
amp_model,max_delays_ns,7.518
amp_model,period_ns,7.518
amp_model,power_mw,29.6426
amp_model,setup_slack_ns,0.062109
amp_model,synth_cells,32086
amp_model,timed_endpoints,12160
amp_model,wire_length_um,1.38428e+06
