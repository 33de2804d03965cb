name,figure,value
constance_qb,bench_burst_quotes_per_kcycle,1000
constance_qb,bench_cycles,14962
constance_qb,bench_flood_tier_quotes_per_kcycle,241
constance_qb,bench_query_latency_bank0_cycles,7
constance_qb,bench_query_latency_bank1_cycles,7
constance_qb,bench_query_latency_bank2_cycles,7
constance_qb,bench_query_latency_bank3_cycles,7
constance_qb,bench_query_latency_max_cycles,7
constance_qb,bench_quotes_per_kcycle,1000
constance_qb,bench_starved_quote_tob_latency_max_cycles,13
constance_qb,bench_tob_latency_max_cycles,9
constance_qb,cell_area_um2,15359.4
constance_qb,core_area_um2,113903
constance_qb,die_area_um2,116879
constance_qb,excepted_endpoints,8
constance_qb,exceptions,6
constance_qb,hold_slack_ns,0.010377
constance_qb,max_delays_ns,0.853333
constance_qb,period_ns,0.853333
constance_qb,power_mw,223.768
constance_qb,setup_slack_ns,0.039022
constance_qb,synth_cells,77978
constance_qb,timed_endpoints,97045
constance_qb,wire_length_um,1.95918e+06
