name,figure,value
constance_qb,bench_burst_quotes_per_kcycle,1000
constance_qb,bench_cycles,14955
constance_qb,bench_flood_tier_quotes_per_kcycle,242
constance_qb,bench_query_latency_bank0_cycles,7
constance_qb,bench_query_latency_bank1_cycles,7
constance_qb,bench_query_latency_bank2_cycles,7
constance_qb,bench_query_latency_bank3_cycles,7
constance_qb,bench_query_latency_max_cycles,7
constance_qb,bench_query_rate_quotes_per_kcycle,1000
constance_qb,bench_query_rate_waiting_max,0
constance_qb,bench_quotes_per_kcycle,1000
constance_qb,bench_starved_quote_tob_latency_max_cycles,15
constance_qb,bench_tob_latency_max_cycles,9
constance_qb,cell_area_um2,15386.6
constance_qb,core_area_um2,113903
constance_qb,die_area_um2,116879
constance_qb,excepted_endpoints,8
constance_qb,exceptions,6
constance_qb,hold_slack_ns,0.009172
constance_qb,max_delays_ns,0.853333
constance_qb,period_ns,0.853333
constance_qb,power_mw,223.729
constance_qb,setup_slack_ns,0.04087
constance_qb,synth_cells,77316
constance_qb,timed_endpoints,97141
constance_qb,wire_length_um,1.98001e+06
