name,figure,value
katowice_cal,bench_latency_cycles,10
katowice_cal,bench_samples_per_cycle,1
katowice_cal,bench_update_interval_cycles,4096
katowice_cal,cell_area_um2,505700
katowice_cal,core_area_um2,3.88947e+06
katowice_cal,die_area_um2,3.98107e+06
katowice_cal,excepted_endpoints,1996
katowice_cal,exceptions,26
katowice_cal,hold_slack_ns,0.007896
katowice_cal,max_delays_ns,13.333
katowice_cal,period_ns,13.333
katowice_cal,power_mw,85.0432
katowice_cal,setup_slack_ns,0.034021
katowice_cal,synth_cells,56647
katowice_cal,timed_endpoints,28042
katowice_cal,wire_length_um,2.35491e+06
katowice_cal_1_4,bench_latency_cycles,10
katowice_cal_1_4,bench_samples_per_cycle,1
katowice_cal_1_4,bench_update_interval_cycles,4096
katowice_cal_1_4,cell_area_um2,508961
katowice_cal_1_4,core_area_um2,3.88947e+06
katowice_cal_1_4,die_area_um2,3.98107e+06
katowice_cal_1_4,excepted_endpoints,2124
katowice_cal_1_4,exceptions,26
katowice_cal_1_4,hold_slack_ns,0.008554
katowice_cal_1_4,max_delays_ns,13.333
katowice_cal_1_4,period_ns,13.333
katowice_cal_1_4,power_mw,85.1701
katowice_cal_1_4,setup_slack_ns,0.127541
katowice_cal_1_4,synth_cells,56553
katowice_cal_1_4,timed_endpoints,28242
katowice_cal_1_4,wire_length_um,2.40731e+06
