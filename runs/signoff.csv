name,figure,value
canakkale_pns,bench_idle_end_ns,107637
canakkale_pns,bench_idle_start_ns,7037
canakkale_pns,bench_pass_cycles_bound,6354
canakkale_pns,bench_segment_cycles,16384
canakkale_pns,bench_workload_end_ns,934057
canakkale_pns,bench_workload_start_ns,506737
canakkale_pns,cell_area_um2,1.34079e+06
canakkale_pns,core_area_um2,3.3499e+06
canakkale_pns,die_area_um2,3.4646e+06
canakkale_pns,die_aspect,1.50043
canakkale_pns,excepted_endpoints,8944
canakkale_pns,exceptions,25
canakkale_pns,hold_slack_ns,0.044981
canakkale_pns,max_delays_ns,136.088
canakkale_pns,period_ns,8.696
canakkale_pns,power_mw,54.3123
canakkale_pns,setup_slack_ns,0.108096
canakkale_pns,synth_cells,75652
canakkale_pns,timed_endpoints,66020
canakkale_pns,wire_length_um,3.8538e+06
canakkale_pns_125,bench_idle_end_ns,107637
canakkale_pns_125,bench_idle_start_ns,7037
canakkale_pns_125,bench_pass_cycles_bound,6903
canakkale_pns_125,bench_segment_cycles,16384
canakkale_pns_125,bench_workload_end_ns,869377
canakkale_pns_125,bench_workload_start_ns,475957
canakkale_pns_125,cell_area_um2,1.40229e+06
canakkale_pns_125,core_area_um2,3.3499e+06
canakkale_pns_125,die_area_um2,3.4646e+06
canakkale_pns_125,die_aspect,1.50043
canakkale_pns_125,excepted_endpoints,9196
canakkale_pns_125,exceptions,27
canakkale_pns_125,hold_slack_ns,0.042805
canakkale_pns_125,max_delays_ns,134
canakkale_pns_125,multicycles,3
canakkale_pns_125,period_ns,8
canakkale_pns_125,power_mw,59.2777
canakkale_pns_125,setup_slack_ns,0.151407
canakkale_pns_125,synth_cells,76617
canakkale_pns_125,timed_endpoints,70738
canakkale_pns_125,wire_length_um,3.9645e+06
canakkale_pns_125_eco1,bench_idle_end_ns,107637
canakkale_pns_125_eco1,bench_idle_start_ns,7037
canakkale_pns_125_eco1,bench_pass_cycles_bound,6903
canakkale_pns_125_eco1,bench_segment_cycles,16384
canakkale_pns_125_eco1,bench_workload_end_ns,869377
canakkale_pns_125_eco1,bench_workload_start_ns,475977
canakkale_pns_125_eco1,cell_area_um2,1.40239e+06
canakkale_pns_125_eco1,core_area_um2,3.3499e+06
canakkale_pns_125_eco1,die_area_um2,3.4646e+06
canakkale_pns_125_eco1,die_aspect,1.50043
canakkale_pns_125_eco1,excepted_endpoints,9196
canakkale_pns_125_eco1,exceptions,27
canakkale_pns_125_eco1,hold_slack_ns,0.043166
canakkale_pns_125_eco1,max_delays_ns,134
canakkale_pns_125_eco1,multicycles,3
canakkale_pns_125_eco1,period_ns,8
canakkale_pns_125_eco1,power_mw,59.2759
canakkale_pns_125_eco1,setup_slack_ns,0.154394
canakkale_pns_125_eco1,synth_cells,76614
canakkale_pns_125_eco1,timed_endpoints,70738
canakkale_pns_125_eco1,wire_length_um,3.96892e+06
canakkale_pns_125_r13,bench_idle_end_ns,107637
canakkale_pns_125_r13,bench_idle_start_ns,7037
canakkale_pns_125_r13,bench_pass_cycles_bound,6903
canakkale_pns_125_r13,bench_segment_cycles,16384
canakkale_pns_125_r13,bench_workload_end_ns,869377
canakkale_pns_125_r13,bench_workload_start_ns,475977
canakkale_pns_125_r13,cell_area_um2,1.40467e+06
canakkale_pns_125_r13,core_area_um2,3.3499e+06
canakkale_pns_125_r13,die_area_um2,3.4646e+06
canakkale_pns_125_r13,die_aspect,1.50043
canakkale_pns_125_r13,excepted_endpoints,9204
canakkale_pns_125_r13,exceptions,27
canakkale_pns_125_r13,hold_slack_ns,0.050134
canakkale_pns_125_r13,max_delays_ns,134
canakkale_pns_125_r13,multicycles,3
canakkale_pns_125_r13,period_ns,8
canakkale_pns_125_r13,power_mw,59.2497
canakkale_pns_125_r13,setup_slack_ns,0.241987
canakkale_pns_125_r13,synth_cells,76862
canakkale_pns_125_r13,timed_endpoints,70780
canakkale_pns_125_r13,wire_length_um,3.99109e+06
canakkale_pns_eco1,bench_idle_end_ns,107637
canakkale_pns_eco1,bench_idle_start_ns,7037
canakkale_pns_eco1,bench_pass_cycles_bound,6354
canakkale_pns_eco1,bench_segment_cycles,16384
canakkale_pns_eco1,bench_workload_end_ns,934097
canakkale_pns_eco1,bench_workload_start_ns,506757
canakkale_pns_eco1,cell_area_um2,1.34086e+06
canakkale_pns_eco1,core_area_um2,3.3499e+06
canakkale_pns_eco1,die_area_um2,3.4646e+06
canakkale_pns_eco1,die_aspect,1.50043
canakkale_pns_eco1,excepted_endpoints,8944
canakkale_pns_eco1,exceptions,25
canakkale_pns_eco1,hold_slack_ns,0.044905
canakkale_pns_eco1,max_delays_ns,136.088
canakkale_pns_eco1,period_ns,8.696
canakkale_pns_eco1,power_mw,54.2972
canakkale_pns_eco1,setup_slack_ns,0.108104
canakkale_pns_eco1,synth_cells,75568
canakkale_pns_eco1,timed_endpoints,66020
canakkale_pns_eco1,wire_length_um,3.86011e+06
canakkale_pns_r13,bench_idle_end_ns,107637
canakkale_pns_r13,bench_idle_start_ns,7037
canakkale_pns_r13,bench_pass_cycles_bound,6354
canakkale_pns_r13,bench_segment_cycles,16384
canakkale_pns_r13,bench_workload_end_ns,934097
canakkale_pns_r13,bench_workload_start_ns,506757
canakkale_pns_r13,cell_area_um2,1.33985e+06
canakkale_pns_r13,core_area_um2,3.3499e+06
canakkale_pns_r13,die_area_um2,3.4646e+06
canakkale_pns_r13,die_aspect,1.50043
canakkale_pns_r13,excepted_endpoints,8940
canakkale_pns_r13,exceptions,25
canakkale_pns_r13,hold_slack_ns,0.050892
canakkale_pns_r13,max_delays_ns,136.088
canakkale_pns_r13,period_ns,8.696
canakkale_pns_r13,power_mw,54.2906
canakkale_pns_r13,setup_slack_ns,0.172445
canakkale_pns_r13,synth_cells,75641
canakkale_pns_r13,timed_endpoints,66038
canakkale_pns_r13,wire_length_um,3.83821e+06
