name,figure,value
tcc_bank,bench_hit_latency_cycles,6
tcc_bank,bench_hits_per_cycle,1
tcc_bank,bench_scan_words_per_cycle,1
tcc_bank,bench_shared_bank_hits_per_cycle,0.5
tcc_bank,cell_area_um2,4143.15
tcc_bank,core_area_um2,21629.2
tcc_bank,die_area_um2,21948.8
tcc_bank,excepted_endpoints,0
tcc_bank,exceptions,4
tcc_bank,hold_slack_ns,0.008692
tcc_bank,period_ns,1.067
tcc_bank,power_mw,71.8878
tcc_bank,setup_slack_ns,0.009273
tcc_bank,synth_cells,20863
tcc_bank,timed_endpoints,27000
tcc_bank,wire_length_um,435168
tcc_scanner,bench_hit_latency_cycles,6
tcc_scanner,bench_hits_per_cycle,1
tcc_scanner,bench_scan_words_per_cycle,1
tcc_scanner,bench_shared_bank_hits_per_cycle,0.5
tcc_scanner,cell_area_um2,4770.26
tcc_scanner,core_area_um2,8823.41
tcc_scanner,die_area_um2,9027.47
tcc_scanner,excepted_endpoints,0
tcc_scanner,exceptions,4
tcc_scanner,hold_slack_ns,0.004772
tcc_scanner,period_ns,1.067
tcc_scanner,power_mw,7.68847
tcc_scanner,setup_slack_ns,0.032039
tcc_scanner,synth_cells,26368
tcc_scanner,timed_endpoints,23958
tcc_scanner,wire_length_um,209828
tcc_top,bench_hit_latency_cycles,6
tcc_top,bench_hits_per_cycle,1
tcc_top,bench_scan_words_per_cycle,1
tcc_top,bench_shared_bank_hits_per_cycle,0.5
tcc_top,cell_area_um2,9832.93
tcc_top,core_area_um2,261504
tcc_top,die_area_um2,262653
tcc_top,excepted_endpoints,2450
tcc_top,exceptions,16
tcc_top,hold_slack_ns,0.008338
tcc_top,max_delays_ns,11.067
tcc_top,period_ns,1.067
tcc_top,power_mw,314.253
tcc_top,setup_slack_ns,0.021484
tcc_top,synth_cells,26577
tcc_top,timed_endpoints,42034
tcc_top,wire_length_um,3.90889e+06
tcc_top_eco,bench_hit_latency_cycles,6
tcc_top_eco,bench_hits_per_cycle,1
tcc_top_eco,bench_scan_words_per_cycle,1
tcc_top_eco,bench_shared_bank_hits_per_cycle,0.5
tcc_top_eco,cell_area_um2,10455.4
tcc_top_eco,core_area_um2,261504
tcc_top_eco,die_area_um2,262653
tcc_top_eco,eco_changed_pct,11.6195
tcc_top_eco,excepted_endpoints,2450
tcc_top_eco,exceptions,16
tcc_top_eco,hold_slack_ns,0.003045
tcc_top_eco,max_delays_ns,11.067
tcc_top_eco,period_ns,1.067
tcc_top_eco,power_mw,314.986
tcc_top_eco,setup_slack_ns,0.013424
tcc_top_eco,synth_cells,26577
tcc_top_eco,timed_endpoints,42034
tcc_top_eco,wire_length_um,4.008e+06
