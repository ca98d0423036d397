name,figure,value
skr,bench_dr10_pairs_per_kcycle,1000
skr,bench_first_pair_latency_cycles,11
skr,bench_pairs_per_kcycle,1000
skr,bench_sep_requests_per_kcycle,333
skr,bench_sig_requests_per_kcycle,500
skr,cell_area_um2,13221.2
skr,cell_power_mw,16.7852
skr,core_area_um2,43145.1
skr,die_area_um2,45072
skr,die_aspect,2
skr,excepted_endpoints,2765
skr,exceptions,10
skr,hold_slack_ns,0.002112
skr,max_delays_ns,15.555
skr,period_ns,1.111
skr,power_mw,102.596
skr,setup_slack_ns,0.002273
skr,synth_cells,82234
skr,timed_endpoints,51155
skr,wire_length_um,838516
skr_eco,bench_dr10_pairs_per_kcycle,1000
skr_eco,bench_first_pair_latency_cycles,11
skr_eco,bench_pairs_per_kcycle,1000
skr_eco,bench_sep_requests_per_kcycle,333
skr_eco,bench_sig_requests_per_kcycle,500
skr_eco,cell_area_um2,13221.2
skr_eco,cell_power_mw,16.7853
skr_eco,core_area_um2,43145.1
skr_eco,die_area_um2,45072
skr_eco,die_aspect,2
skr_eco,eco_changed_cells_pct,0.00197355
skr_eco,excepted_endpoints,2765
skr_eco,exceptions,10
skr_eco,hold_slack_ns,0.002112
skr_eco,max_delays_ns,15.555
skr_eco,period_ns,1.111
skr_eco,power_mw,102.596
skr_eco,setup_slack_ns,0.002273
skr_eco,synth_cells,82234
skr_eco,timed_endpoints,51155
skr_eco,wire_length_um,843881
