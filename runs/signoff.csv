name,figure,value
egress_scheduler,bench_egress_line_rate_hot_pct,52.2
egress_scheduler,bench_egress_line_rate_pct,52.2
egress_scheduler,bench_egress_line_rate_permutation_pct,109.8
egress_scheduler,bench_egress_line_rate_uniform_pct,69
egress_scheduler,bench_grant_latency_cycles,7
egress_scheduler,bench_longest_grant_gap_cycles,8
egress_scheduler,bench_longest_pair_gap_matches,71
egress_scheduler,bench_matched_fraction_hot_pct,47.4
egress_scheduler,bench_matched_fraction_uniform_pct,75.5
egress_scheduler,cell_area_um2,27899.3
egress_scheduler,core_area_um2,64963.8
egress_scheduler,die_area_um2,67184.6
egress_scheduler,excepted_endpoints,3420
egress_scheduler,exceptions,12
egress_scheduler,hold_slack_ns,-0.043218
egress_scheduler,max_delays_ns,11.111
egress_scheduler,period_ns,1.111
egress_scheduler,power_mw,121.091
egress_scheduler,setup_slack_ns,-0.293897
egress_scheduler,synth_cells,162162
egress_scheduler,timed_endpoints,111012
egress_scheduler,wire_length_um,1.70577e+06
