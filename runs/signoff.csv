name,figure,value
acc_bank,bench_read_latency_rd0,11
acc_bank,bench_read_latency_rd1,11
acc_bank,bench_read_latency_rd2,11
acc_bank,bench_read_latency_rd3,11
acc_bank,bench_read_rate_conflict_free,4
acc_bank,bench_read_rate_random,3.229
acc_bank,bench_write_rate_conflict_free,2
acc_bank,bench_write_rate_raw_all_banks,2
acc_bank,bench_write_rate_raw_one_bank,2
acc_bank,cell_area_um2,6650.97
acc_bank,core_area_um2,19010.1
acc_bank,die_area_um2,19309.1
acc_bank,excepted_endpoints,0
acc_bank,exceptions,4
acc_bank,hold_slack_ns,0.006495
acc_bank,period_ns,0.943
acc_bank,power_mw,30.7701
acc_bank,setup_slack_ns,0.01568
acc_bank,synth_cells,33602
acc_bank,timed_endpoints,36936
acc_bank,wire_length_um,249335
acc_top,bench_read_latency_rd0,11
acc_top,bench_read_latency_rd1,11
acc_top,bench_read_latency_rd2,11
acc_top,bench_read_latency_rd3,11
acc_top,bench_read_rate_conflict_free,4
acc_top,bench_read_rate_random,3.229
acc_top,bench_write_rate_conflict_free,2
acc_top,bench_write_rate_raw_all_banks,2
acc_top,bench_write_rate_raw_one_bank,2
acc_top,cell_area_um2,8862.61
acc_top,core_area_um2,274117
acc_top,die_area_um2,275674
acc_top,excepted_endpoints,544
acc_top,exceptions,22
acc_top,hold_slack_ns,-0.001798
acc_top,max_delays_ns,0.943
acc_top,multicycles,3
acc_top,period_ns,0.943
acc_top,power_mw,279.575
acc_top,setup_slack_ns,-0.025219
acc_top,synth_cells,57160
acc_top,timed_endpoints,31761
acc_top,wire_length_um,1.60657e+06
