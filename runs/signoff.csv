name,figure,value
skr,bench_dr10_pairs_per_kcycle,1000
skr,bench_first_pair_latency_cycles,11
skr,bench_pairs_per_kcycle,1000
skr,bench_sig_requests_per_kcycle,500
skr,cell_area_um2,13408.2
skr,core_area_um2,43145.1
skr,die_area_um2,45072
skr,die_aspect,2
skr,excepted_endpoints,5923
skr,exceptions,10
skr,hold_slack_ns,0.002357
skr,max_delays_ns,15.555
skr,period_ns,1.111
skr,power_mw,110.497
skr,setup_slack_ns,0.001515
skr,synth_cells,85880
skr,timed_endpoints,51429
skr,wire_length_um,813390
