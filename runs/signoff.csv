name,figure,value
tcc_bank,bench_hit_latency_cycles,6
tcc_bank,bench_hits_per_cycle,1
tcc_bank,bench_scan_words_per_cycle,1
tcc_bank,bench_shared_bank_hits_per_cycle,0.5
tcc_bank,cell_area_um2,4041.04
tcc_bank,core_area_um2,21287.9
tcc_bank,die_area_um2,21605.2
tcc_bank,excepted_endpoints,0
tcc_bank,exceptions,4
tcc_bank,hold_slack_ns,0.009249
tcc_bank,period_ns,1.067
tcc_bank,power_mw,71.8558
tcc_bank,setup_slack_ns,0.010595
tcc_bank,synth_cells,20227
tcc_bank,timed_endpoints,26984
tcc_bank,wire_length_um,441697
tcc_scanner,bench_hit_latency_cycles,6
tcc_scanner,bench_hits_per_cycle,1
tcc_scanner,bench_scan_words_per_cycle,1
tcc_scanner,bench_shared_bank_hits_per_cycle,0.5
tcc_scanner,cell_area_um2,4779.15
tcc_scanner,core_area_um2,8828.48
tcc_scanner,die_area_um2,9032.6
tcc_scanner,excepted_endpoints,0
tcc_scanner,exceptions,4
tcc_scanner,hold_slack_ns,0.006346
tcc_scanner,period_ns,1.067
tcc_scanner,power_mw,7.70179
tcc_scanner,setup_slack_ns,0.033702
tcc_scanner,synth_cells,26477
tcc_scanner,timed_endpoints,23958
tcc_scanner,wire_length_um,203349
tcc_top,bench_hit_latency_cycles,6
tcc_top,bench_hits_per_cycle,1
tcc_top,bench_scan_words_per_cycle,1
tcc_top,bench_shared_bank_hits_per_cycle,0.5
tcc_top,cell_area_um2,9973.62
tcc_top,core_area_um2,260043
tcc_top,die_area_um2,261190
tcc_top,excepted_endpoints,2450
tcc_top,exceptions,16
tcc_top,hold_slack_ns,0.006845
tcc_top,max_delays_ns,11.067
tcc_top,period_ns,1.067
tcc_top,power_mw,313.559
tcc_top,setup_slack_ns,0.033627
tcc_top,synth_cells,27109
tcc_top,timed_endpoints,42034
tcc_top,wire_length_um,3.8065e+06
tcc_top_eco,bench_hit_latency_cycles,6
tcc_top_eco,bench_hits_per_cycle,1
tcc_top_eco,bench_scan_words_per_cycle,1
tcc_top_eco,bench_shared_bank_hits_per_cycle,0.5
tcc_top_eco,cell_area_um2,9935.91
tcc_top_eco,core_area_um2,260043
tcc_top_eco,die_area_um2,261190
tcc_top_eco,eco_changed_pct,5.02834
tcc_top_eco,excepted_endpoints,2450
tcc_top_eco,exceptions,16
tcc_top_eco,hold_slack_ns,0.002964
tcc_top_eco,max_delays_ns,11.067
tcc_top_eco,period_ns,1.067
tcc_top_eco,power_mw,313.573
tcc_top_eco,setup_slack_ns,0.032704
tcc_top_eco,synth_cells,27109
tcc_top_eco,timed_endpoints,42034
tcc_top_eco,wire_length_um,3.89894e+06
