name,figure,value
rse,bench_events_per_kcycle,1000
rse,bench_latency_cycles,9
rse,cell_area_um2,5217.13
rse,core_area_um2,20720.4
rse,die_area_um2,21751.5
rse,excepted_endpoints,872
rse,exceptions,15
rse,hold_slack_ns,0.001106
rse,logic_power_mw,16.3734
rse,max_delays_ns,0.941
rse,period_ns,0.941
rse,power_mw,189.241
rse,setup_slack_ns,0.053091
rse,synth_cells,29765
rse,timed_endpoints,34559
rse,wire_length_um,247672
rse_eco1,bench_events_per_kcycle,1000
rse_eco1,bench_latency_cycles,9
rse_eco1,bench_report_all_events_per_kcycle,1000
rse_eco1,bench_report_all_latency_cycles,9
rse_eco1,bench_report_all_reports_per_kcycle,1000
rse_eco1,cell_area_um2,5227.76
rse_eco1,core_area_um2,20720.4
rse_eco1,die_area_um2,21751.5
rse_eco1,excepted_endpoints,878
rse_eco1,exceptions,15
rse_eco1,hold_slack_ns,0.001013
rse_eco1,logic_power_mw,16.4079
rse_eco1,max_delays_ns,0.941
rse_eco1,period_ns,0.941
rse_eco1,power_mw,189.275
rse_eco1,setup_slack_ns,0.031231
rse_eco1,synth_cells,29899
rse_eco1,timed_endpoints,34572
rse_eco1,wire_length_um,253624
rse_eco2,bench_events_per_kcycle,1000
rse_eco2,bench_latency_cycles,9
rse_eco2,bench_report_all_events_per_kcycle,1000
rse_eco2,bench_report_all_latency_cycles,9
rse_eco2,bench_report_all_reports_per_kcycle,1000
rse_eco2,cell_area_um2,5227.76
rse_eco2,core_area_um2,20720.4
rse_eco2,die_area_um2,21751.5
rse_eco2,excepted_endpoints,874
rse_eco2,exceptions,14
rse_eco2,hold_slack_ns,0.001013
rse_eco2,logic_power_mw,16.4079
rse_eco2,max_delays_ns,0.941
rse_eco2,period_ns,0.941
rse_eco2,power_mw,189.275
rse_eco2,setup_slack_ns,0.031231
rse_eco2,synth_cells,29899
rse_eco2,timed_endpoints,34570
rse_eco2,wire_length_um,253625
