name,figure,value
ppu,bench_capture_words_per_cycle,4
ppu,bench_cycles,7647
ppu,bench_drain_latency_cycles,4
ppu,bench_event_cycles_32,20
ppu,bench_free_pages_at_drop,0
ppu,bench_link_idle_cycles,0
ppu,bench_workload_steady_end_ns,56078.1
ppu,bench_workload_steady_start_ns,16076.1
ppu,cell_area_um2,889274
ppu,core_area_um2,3.7893e+06
ppu,die_area_um2,3.90905e+06
ppu,excepted_endpoints,25774
ppu,exceptions,12
ppu,hold_slack_ns,0.082107
ppu,max_delays_ns,33.333
ppu,period_ns,13.333
ppu,power_mw,145.062
ppu,setup_slack_ns,0.294841
ppu,synth_cells,58950
ppu,timed_endpoints,86675
ppu,wire_length_um,4.63244e+06
ppu_compact,bench_capture_words_per_cycle,4
ppu_compact,bench_cycles,8081
ppu_compact,bench_drain_latency_cycles,4
ppu_compact,bench_event_cycles_32,20
ppu_compact,bench_free_pages_at_drop,0
ppu_compact,bench_link_idle_cycles,0
ppu_compact,bench_workload_steady_end_ns,44707
ppu_compact,bench_workload_steady_start_ns,14707
ppu_compact,cell_area_um2,926335
ppu_compact,core_area_um2,3.38702e+06
ppu_compact,die_area_um2,3.4994e+06
ppu_compact,excepted_endpoints,26004
ppu_compact,exceptions,12
ppu_compact,hold_slack_ns,0.115135
ppu_compact,max_delays_ns,30
ppu_compact,period_ns,10
ppu_compact,power_mw,115.962
ppu_compact,setup_slack_ns,0.287665
ppu_compact,synth_cells,63446
ppu_compact,timed_endpoints,87104
ppu_compact,wire_length_um,4.76993e+06
ppu_eco,bench_capture_words_per_cycle,4
ppu_eco,bench_cycles,7647
ppu_eco,bench_drain_latency_cycles,4
ppu_eco,bench_event_cycles_32,20
ppu_eco,bench_free_pages_at_drop,0
ppu_eco,bench_link_idle_cycles,0
ppu_eco,bench_workload_steady_end_ns,56078.1
ppu_eco,bench_workload_steady_start_ns,16076.1
ppu_eco,cell_area_um2,889463
ppu_eco,core_area_um2,3.7893e+06
ppu_eco,die_area_um2,3.90905e+06
ppu_eco,excepted_endpoints,25780
ppu_eco,exceptions,12
ppu_eco,hold_slack_ns,0.090977
ppu_eco,max_delays_ns,33.333
ppu_eco,period_ns,13.333
ppu_eco,power_mw,145.067
ppu_eco,setup_slack_ns,0.294841
ppu_eco,synth_cells,58885
ppu_eco,timed_endpoints,86693
ppu_eco,wire_length_um,4.63652e+06
ppu_fast,bench_capture_words_per_cycle,4
ppu_fast,bench_cycles,8081
ppu_fast,bench_drain_latency_cycles,4
ppu_fast,bench_event_cycles_32,20
ppu_fast,bench_free_pages_at_drop,0
ppu_fast,bench_link_idle_cycles,0
ppu_fast,bench_workload_steady_end_ns,44707
ppu_fast,bench_workload_steady_start_ns,14707
ppu_fast,cell_area_um2,922023
ppu_fast,core_area_um2,3.7893e+06
ppu_fast,die_area_um2,3.90905e+06
ppu_fast,excepted_endpoints,26006
ppu_fast,exceptions,12
ppu_fast,hold_slack_ns,0.132828
ppu_fast,max_delays_ns,30
ppu_fast,period_ns,10
ppu_fast,power_mw,116.521
ppu_fast,setup_slack_ns,0.087828
ppu_fast,synth_cells,63617
ppu_fast,timed_endpoints,87105
ppu_fast,wire_length_um,4.91342e+06
ppu_lp,bench_capture_words_per_cycle,4
ppu_lp,bench_cycles,8081
ppu_lp,bench_drain_latency_cycles,4
ppu_lp,bench_event_cycles_32,20
ppu_lp,bench_free_pages_at_drop,0
ppu_lp,bench_link_idle_cycles,0
ppu_lp,bench_workload_steady_end_ns,44707
ppu_lp,bench_workload_steady_start_ns,14707
ppu_lp,cell_area_um2,922557
ppu_lp,core_area_um2,3.38702e+06
ppu_lp,die_area_um2,3.4994e+06
ppu_lp,excepted_endpoints,27697
ppu_lp,exceptions,13
ppu_lp,hold_slack_ns,0.125934
ppu_lp,max_delays_ns,30
ppu_lp,period_ns,10
ppu_lp,power_mw,111.276
ppu_lp,setup_slack_ns,0.298307
ppu_lp,synth_cells,65056
ppu_lp,timed_endpoints,88908
ppu_lp,wire_length_um,4.796e+06
ppu_metal,bench_capture_words_per_cycle,4
ppu_metal,bench_cycles,7647
ppu_metal,bench_drain_latency_cycles,4
ppu_metal,bench_event_cycles_32,20
ppu_metal,bench_free_pages_at_drop,0
ppu_metal,bench_link_idle_cycles,0
ppu_metal,bench_workload_steady_end_ns,56078.1
ppu_metal,bench_workload_steady_start_ns,16076.1
ppu_metal,cell_area_um2,910023
ppu_metal,core_area_um2,3.7893e+06
ppu_metal,die_area_um2,3.90905e+06
ppu_metal,excepted_endpoints,25782
ppu_metal,exceptions,12
ppu_metal,hold_slack_ns,0.090413
ppu_metal,max_delays_ns,33.333
ppu_metal,period_ns,13.333
ppu_metal,power_mw,145.097
ppu_metal,setup_slack_ns,0.288853
ppu_metal,synth_cells,60880
ppu_metal,timed_endpoints,86699
ppu_metal,wire_length_um,4.64964e+06
ppu_power,bench_capture_words_per_cycle,4
ppu_power,bench_cycles,7647
ppu_power,bench_drain_latency_cycles,4
ppu_power,bench_event_cycles_32,20
ppu_power,bench_free_pages_at_drop,0
ppu_power,bench_link_idle_cycles,0
ppu_power,bench_workload_steady_end_ns,56078.1
ppu_power,bench_workload_steady_start_ns,16076.1
ppu_power,cell_area_um2,923364
ppu_power,core_area_um2,3.7893e+06
ppu_power,die_area_um2,3.90905e+06
ppu_power,excepted_endpoints,26002
ppu_power,exceptions,12
ppu_power,hold_slack_ns,0.114762
ppu_power,max_delays_ns,33.333
ppu_power,period_ns,13.333
ppu_power,power_mw,98.3217
ppu_power,setup_slack_ns,0.133291
ppu_power,synth_cells,60729
ppu_power,timed_endpoints,87103
ppu_power,wire_length_um,4.82862e+06
ppu_spare,bench_capture_words_per_cycle,4
ppu_spare,bench_cycles,7647
ppu_spare,bench_drain_latency_cycles,4
ppu_spare,bench_event_cycles_32,20
ppu_spare,bench_free_pages_at_drop,0
ppu_spare,bench_link_idle_cycles,0
ppu_spare,bench_workload_steady_end_ns,56078.1
ppu_spare,bench_workload_steady_start_ns,16076.1
ppu_spare,cell_area_um2,910023
ppu_spare,core_area_um2,3.7893e+06
ppu_spare,die_area_um2,3.90905e+06
ppu_spare,excepted_endpoints,25780
ppu_spare,exceptions,12
ppu_spare,hold_slack_ns,0.090413
ppu_spare,max_delays_ns,33.333
ppu_spare,period_ns,13.333
ppu_spare,power_mw,145.096
ppu_spare,setup_slack_ns,0.288853
ppu_spare,synth_cells,60861
ppu_spare,timed_endpoints,86693
ppu_spare,wire_length_um,4.64948e+06
