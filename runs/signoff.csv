name,figure,value
wqe_engine,bench_context_rmw_per_kcycle,500
wqe_engine,bench_cycles,47560
wqe_engine,bench_interleave_segment_beats_per_kcycle,982
wqe_engine,bench_mbist_cycles,2561
wqe_engine,bench_segment_beats_per_kcycle,971
wqe_engine,cell_area_um2,11522.2
wqe_engine,core_area_um2,46153
wqe_engine,die_area_um2,46537
wqe_engine,excepted_endpoints,1382
wqe_engine,exceptions,11
wqe_engine,hold_slack_ns,0.006907
wqe_engine,max_delays_ns,1
wqe_engine,period_ns,1
wqe_engine,power_mw,105.858
wqe_engine,setup_slack_ns,0.040532
wqe_engine,synth_cells,52749
wqe_engine,timed_endpoints,98378
wqe_engine,wire_length_um,530523
wqe_engine-eco1,bench_context_rmw_per_kcycle,500
wqe_engine-eco1,bench_cycles,47560
wqe_engine-eco1,bench_interleave_segment_beats_per_kcycle,982
wqe_engine-eco1,bench_mbist_cycles,2561
wqe_engine-eco1,bench_segment_beats_per_kcycle,971
wqe_engine-eco1,cell_area_um2,11526.8
wqe_engine-eco1,core_area_um2,46153
wqe_engine-eco1,die_area_um2,46537
wqe_engine-eco1,excepted_endpoints,1382
wqe_engine-eco1,exceptions,11
wqe_engine-eco1,hold_slack_ns,0.007
wqe_engine-eco1,max_delays_ns,1
wqe_engine-eco1,period_ns,1
wqe_engine-eco1,power_mw,105.866
wqe_engine-eco1,setup_slack_ns,0.0382
wqe_engine-eco1,synth_cells,52536
wqe_engine-eco1,timed_endpoints,98378
wqe_engine-eco1,wire_length_um,536441
wqe_engine-eco2,bench_context_rmw_per_kcycle,500
wqe_engine-eco2,bench_cycles,47560
wqe_engine-eco2,bench_interleave_segment_beats_per_kcycle,982
wqe_engine-eco2,bench_mbist_cycles,2561
wqe_engine-eco2,bench_segment_beats_per_kcycle,971
wqe_engine-eco2,cell_area_um2,11649
wqe_engine-eco2,core_area_um2,46153
wqe_engine-eco2,die_area_um2,46537
wqe_engine-eco2,excepted_endpoints,1382
wqe_engine-eco2,exceptions,10
wqe_engine-eco2,hold_slack_ns,0.00729
wqe_engine-eco2,max_delays_ns,1
wqe_engine-eco2,period_ns,1
wqe_engine-eco2,power_mw,105.684
wqe_engine-eco2,setup_slack_ns,0.023834
wqe_engine-eco2,synth_cells,52652
wqe_engine-eco2,timed_endpoints,113950
wqe_engine-eco2,wire_length_um,534467
