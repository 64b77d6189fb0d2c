name,figure,value
sou_admission,bench_cycles,21648
sou_admission,bench_latency_max_cycles,13
sou_admission,bench_records_per_cycle,1
sou_admission,cell_area_um2,453.059
sou_admission,core_area_um2,2767.87
sou_admission,die_area_um2,3002.31
sou_admission,excepted_endpoints,110
sou_admission,exceptions,8
sou_admission,hold_slack_ns,0.008627
sou_admission,max_delays_ns,1
sou_admission,period_ns,1
sou_admission,power_mw,29.7154
sou_admission,setup_slack_ns,0.087503
sou_admission,synth_cells,1764
sou_admission,timed_endpoints,3957
sou_admission,wire_length_um,43364.3
sou_slice,bench_cycles,21648
sou_slice,bench_latency_max_cycles,13
sou_slice,bench_records_per_cycle,1
sou_slice,cell_area_um2,4338.4
sou_slice,core_area_um2,10392.2
sou_slice,die_area_um2,10851.9
sou_slice,excepted_endpoints,92
sou_slice,exceptions,8
sou_slice,hold_slack_ns,0.009541
sou_slice,max_delays_ns,1
sou_slice,period_ns,1
sou_slice,power_mw,45.8857
sou_slice,setup_slack_ns,0.019272
sou_slice,synth_cells,27060
sou_slice,timed_endpoints,18059
sou_slice,wire_length_um,306395
sou_top,bench_cycles,21648
sou_top,bench_latency_max_cycles,13
sou_top,bench_records_per_cycle,1
sou_top,cell_area_um2,906.147
sou_top,core_area_um2,62733.7
sou_top,die_area_um2,67417.9
sou_top,excepted_endpoints,996
sou_top,exceptions,16
sou_top,hold_slack_ns,0.006835
sou_top,max_delays_ns,11
sou_top,period_ns,1
sou_top,power_mw,214.93
sou_top,setup_slack_ns,0.049061
sou_top,synth_cells,3745
sou_top,timed_endpoints,7384
sou_top,wire_length_um,123609
