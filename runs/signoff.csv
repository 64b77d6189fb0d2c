name,figure,value
sou_admission,bench_cycles,21648
sou_admission,bench_latency_max_cycles,13
sou_admission,bench_records_per_cycle,1
sou_admission,cell_area_um2,459.197
sou_admission,core_area_um2,2767.87
sou_admission,die_area_um2,3002.31
sou_admission,excepted_endpoints,110
sou_admission,exceptions,8
sou_admission,hold_slack_ns,0.007486
sou_admission,max_delays_ns,1
sou_admission,period_ns,1
sou_admission,power_mw,29.7164
sou_admission,setup_slack_ns,0.023935
sou_admission,synth_cells,1764
sou_admission,timed_endpoints,3957
sou_admission,wire_length_um,45170.5
sou_admission-compact,bench_cycles,21648
sou_admission-compact,bench_latency_max_cycles,13
sou_admission-compact,bench_records_per_cycle,1
sou_admission-compact,cell_area_um2,490.981
sou_admission-compact,core_area_um2,2806.01
sou_admission-compact,die_area_um2,2999.28
sou_admission-compact,excepted_endpoints,110
sou_admission-compact,exceptions,8
sou_admission-compact,hold_slack_ns,0.007841
sou_admission-compact,max_delays_ns,1
sou_admission-compact,period_ns,1
sou_admission-compact,power_mw,29.7992
sou_admission-compact,setup_slack_ns,0.060016
sou_admission-compact,synth_cells,1764
sou_admission-compact,timed_endpoints,3957
sou_admission-compact,wire_length_um,46383.7
sou_admission-lp,bench_cycles,21648
sou_admission-lp,bench_latency_max_cycles,13
sou_admission-lp,bench_records_per_cycle,1
sou_admission-lp,cell_area_um2,498.476
sou_admission-lp,core_area_um2,2806.01
sou_admission-lp,die_area_um2,2999.28
sou_admission-lp,excepted_endpoints,110
sou_admission-lp,exceptions,8
sou_admission-lp,hold_slack_ns,0.007372
sou_admission-lp,max_delays_ns,1
sou_admission-lp,period_ns,1
sou_admission-lp,power_mw,19.5518
sou_admission-lp,setup_slack_ns,0.058287
sou_admission-lp,synth_cells,1781
sou_admission-lp,timed_endpoints,3973
sou_admission-lp,wire_length_um,43067.3
sou_admission-slots8,bench_cycles,21648
sou_admission-slots8,bench_latency_max_cycles,13
sou_admission-slots8,bench_records_per_cycle,1
sou_admission-slots8,cell_area_um2,498.476
sou_admission-slots8,core_area_um2,2806.01
sou_admission-slots8,die_area_um2,2999.28
sou_admission-slots8,excepted_endpoints,110
sou_admission-slots8,exceptions,8
sou_admission-slots8,hold_slack_ns,0.007372
sou_admission-slots8,max_delays_ns,1
sou_admission-slots8,period_ns,1
sou_admission-slots8,power_mw,19.6173
sou_admission-slots8,setup_slack_ns,0.058287
sou_admission-slots8,synth_cells,1781
sou_admission-slots8,timed_endpoints,3973
sou_admission-slots8,wire_length_um,43067.3
sou_admission-speed,bench_cycles,22471
sou_admission-speed,bench_latency_max_cycles,13
sou_admission-speed,bench_records_per_cycle,1
sou_admission-speed,cell_area_um2,491.463
sou_admission-speed,core_area_um2,2806.01
sou_admission-speed,die_area_um2,2999.28
sou_admission-speed,excepted_endpoints,110
sou_admission-speed,exceptions,8
sou_admission-speed,hold_slack_ns,0.007373
sou_admission-speed,max_delays_ns,0.909
sou_admission-speed,period_ns,0.909
sou_admission-speed,power_mw,32.6554
sou_admission-speed,setup_slack_ns,0.05458
sou_admission-speed,synth_cells,1764
sou_admission-speed,timed_endpoints,3957
sou_admission-speed,wire_length_um,42430.2
sou_slice,bench_cycles,21648
sou_slice,bench_latency_max_cycles,13
sou_slice,bench_records_per_cycle,1
sou_slice,cell_area_um2,4443.71
sou_slice,core_area_um2,10392.2
sou_slice,die_area_um2,10851.9
sou_slice,excepted_endpoints,92
sou_slice,exceptions,8
sou_slice,hold_slack_ns,0.009025
sou_slice,max_delays_ns,1
sou_slice,period_ns,1
sou_slice,power_mw,46.0666
sou_slice,setup_slack_ns,0.027499
sou_slice,synth_cells,27060
sou_slice,timed_endpoints,18059
sou_slice,wire_length_um,305094
sou_slice-compact,bench_cycles,21648
sou_slice-compact,bench_latency_max_cycles,13
sou_slice-compact,bench_records_per_cycle,1
sou_slice-compact,cell_area_um2,4413.69
sou_slice-compact,core_area_um2,10392.5
sou_slice-compact,die_area_um2,10624.3
sou_slice-compact,excepted_endpoints,92
sou_slice-compact,exceptions,8
sou_slice-compact,hold_slack_ns,0.003883
sou_slice-compact,max_delays_ns,1
sou_slice-compact,period_ns,1
sou_slice-compact,power_mw,46.0823
sou_slice-compact,setup_slack_ns,0.03034
sou_slice-compact,synth_cells,27060
sou_slice-compact,timed_endpoints,18059
sou_slice-compact,wire_length_um,329872
sou_slice-lp,bench_cycles,21648
sou_slice-lp,bench_latency_max_cycles,13
sou_slice-lp,bench_records_per_cycle,1
sou_slice-lp,cell_area_um2,4491.08
sou_slice-lp,core_area_um2,10392.5
sou_slice-lp,die_area_um2,10624.3
sou_slice-lp,excepted_endpoints,92
sou_slice-lp,exceptions,8
sou_slice-lp,hold_slack_ns,0.0095
sou_slice-lp,max_delays_ns,1
sou_slice-lp,period_ns,1
sou_slice-lp,power_mw,23.7381
sou_slice-lp,setup_slack_ns,0.019259
sou_slice-lp,synth_cells,27254
sou_slice-lp,timed_endpoints,18083
sou_slice-lp,wire_length_um,319817
sou_slice-slots8,bench_cycles,21648
sou_slice-slots8,bench_latency_max_cycles,13
sou_slice-slots8,bench_records_per_cycle,1
sou_slice-slots8,cell_area_um2,7446.31
sou_slice-slots8,core_area_um2,16250.3
sou_slice-slots8,die_area_um2,16540.7
sou_slice-slots8,excepted_endpoints,92
sou_slice-slots8,exceptions,8
sou_slice-slots8,hold_slack_ns,0.00748
sou_slice-slots8,max_delays_ns,1
sou_slice-slots8,period_ns,1
sou_slice-slots8,power_mw,31.3665
sou_slice-slots8,setup_slack_ns,0.020113
sou_slice-slots8,synth_cells,48320
sou_slice-slots8,timed_endpoints,23421
sou_slice-slots8,wire_length_um,593221
sou_slice-speed,bench_cycles,22471
sou_slice-speed,bench_latency_max_cycles,13
sou_slice-speed,bench_records_per_cycle,1
sou_slice-speed,cell_area_um2,4431.74
sou_slice-speed,core_area_um2,10392.5
sou_slice-speed,die_area_um2,10624.3
sou_slice-speed,excepted_endpoints,92
sou_slice-speed,exceptions,8
sou_slice-speed,hold_slack_ns,0.010288
sou_slice-speed,max_delays_ns,0.909
sou_slice-speed,period_ns,0.909
sou_slice-speed,power_mw,50.4462
sou_slice-speed,setup_slack_ns,0.040455
sou_slice-speed,synth_cells,27060
sou_slice-speed,timed_endpoints,18059
sou_slice-speed,wire_length_um,311618
sou_top,bench_cycles,21648
sou_top,bench_latency_max_cycles,13
sou_top,bench_records_per_cycle,1
sou_top,cell_area_um2,950.981
sou_top,core_area_um2,62733.7
sou_top,die_area_um2,67417.9
sou_top,excepted_endpoints,996
sou_top,exceptions,16
sou_top,hold_slack_ns,0.004301
sou_top,max_delays_ns,11
sou_top,period_ns,1
sou_top,power_mw,215.677
sou_top,setup_slack_ns,0.038987
sou_top,synth_cells,3770
sou_top,timed_endpoints,7384
sou_top,wire_length_um,124509
sou_top-compact,bench_cycles,21648
sou_top-compact,bench_latency_max_cycles,13
sou_top-compact,bench_records_per_cycle,1
sou_top-compact,cell_area_um2,986.293
sou_top-compact,core_area_um2,52088.6
sou_top-compact,die_area_um2,59719.7
sou_top-compact,excepted_endpoints,996
sou_top-compact,exceptions,16
sou_top-compact,hold_slack_ns,0.006551
sou_top-compact,max_delays_ns,11
sou_top-compact,period_ns,1
sou_top-compact,power_mw,215.94
sou_top-compact,setup_slack_ns,0.048369
sou_top-compact,synth_cells,3760
sou_top-compact,timed_endpoints,7384
sou_top-compact,wire_length_um,166882
sou_top-eco,bench_cycles,21648
sou_top-eco,bench_latency_max_cycles,13
sou_top-eco,bench_records_per_cycle,1
sou_top-eco,cell_area_um2,950.981
sou_top-eco,core_area_um2,62733.7
sou_top-eco,die_area_um2,67417.9
sou_top-eco,excepted_endpoints,996
sou_top-eco,exceptions,16
sou_top-eco,hold_slack_ns,0.0043
sou_top-eco,max_delays_ns,11
sou_top-eco,period_ns,1
sou_top-eco,power_mw,215.678
sou_top-eco,setup_slack_ns,0.041375
sou_top-eco,synth_cells,3743
sou_top-eco,timed_endpoints,7384
sou_top-eco,wire_length_um,124631
sou_top-lp,bench_cycles,21648
sou_top-lp,bench_latency_max_cycles,13
sou_top-lp,bench_records_per_cycle,1
sou_top-lp,cell_area_um2,985.331
sou_top-lp,core_area_um2,52088.6
sou_top-lp,die_area_um2,59719.7
sou_top-lp,excepted_endpoints,996
sou_top-lp,exceptions,16
sou_top-lp,hold_slack_ns,0.006723
sou_top-lp,max_delays_ns,11
sou_top-lp,period_ns,1
sou_top-lp,power_mw,116.618
sou_top-lp,setup_slack_ns,0.075181
sou_top-lp,synth_cells,3758
sou_top-lp,timed_endpoints,7384
sou_top-lp,wire_length_um,170021
sou_top-slots8,bench_cycles,21648
sou_top-slots8,bench_latency_max_cycles,13
sou_top-slots8,bench_records_per_cycle,1
sou_top-slots8,cell_area_um2,1011.94
sou_top-slots8,core_area_um2,82441.2
sou_top-slots8,die_area_um2,87797.3
sou_top-slots8,excepted_endpoints,996
sou_top-slots8,exceptions,16
sou_top-slots8,hold_slack_ns,0.006249
sou_top-slots8,max_delays_ns,11
sou_top-slots8,period_ns,1
sou_top-slots8,power_mw,147.305
sou_top-slots8,setup_slack_ns,0.044121
sou_top-slots8,synth_cells,3827
sou_top-slots8,timed_endpoints,7384
sou_top-slots8,wire_length_um,188045
sou_top-speed,bench_cycles,22471
sou_top-speed,bench_latency_max_cycles,13
sou_top-speed,bench_records_per_cycle,1
sou_top-speed,cell_area_um2,978.712
sou_top-speed,core_area_um2,52088.6
sou_top-speed,die_area_um2,59719.7
sou_top-speed,excepted_endpoints,996
sou_top-speed,exceptions,16
sou_top-speed,hold_slack_ns,0.007186
sou_top-speed,max_delays_ns,10.909
sou_top-speed,period_ns,0.909
sou_top-speed,power_mw,236.376
sou_top-speed,setup_slack_ns,0.04404
sou_top-speed,synth_cells,3783
sou_top-speed,timed_endpoints,7384
sou_top-speed,wire_length_um,170139
