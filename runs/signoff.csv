name,figure,value
crotone_voq,bench_cycles,3200
crotone_voq,bench_grant_to_flit_cycles,5
crotone_voq,bench_ingress_to_eligible_cycles,5
crotone_voq,bench_permutation_port_rate,0.9867
crotone_voq,bench_port_rate,0.6348
crotone_voq,bench_queues4_port_rate,0.95
crotone_voq,bench_queues8_port_rate,0.99
crotone_voq,bench_random_port_rate,0.5575
crotone_voq,bench_share_spent_empty_port_rate,0.974
crotone_voq,bench_share_spent_offered_rate,1
crotone_voq,bench_share_spent_planes4_empty_port_rate,0.8929
crotone_voq,bench_share_spent_planes4_offered_rate,0.9804
crotone_voq,bench_share_spent_planes4_port_rate,0.8929
crotone_voq,bench_share_spent_port_rate,0.974
crotone_voq,bench_share_stuck_offered_rate,1
crotone_voq,bench_share_stuck_plane0_offered_rate,1
crotone_voq,bench_share_stuck_plane0_port_rate,1
crotone_voq,bench_share_stuck_port_rate,1
crotone_voq,bench_stat_read_latency_max,13
crotone_voq,cell_area_um2,9869.33
crotone_voq,core_area_um2,318251
crotone_voq,die_area_um2,327651
crotone_voq,excepted_endpoints,622
crotone_voq,exceptions,9
crotone_voq,hold_slack_ns,0.009961
crotone_voq,max_delays_ns,0.8695
crotone_voq,period_ns,0.8695
crotone_voq,power_mw,730.263
crotone_voq,setup_slack_ns,0.0124
crotone_voq,synth_cells,43908
crotone_voq,timed_endpoints,55357
crotone_voq,wire_length_um,1.30903e+06
voq_port,bench_cycles,3200
voq_port,bench_grant_to_flit_cycles,5
voq_port,bench_ingress_to_eligible_cycles,5
voq_port,bench_permutation_port_rate,0.9867
voq_port,bench_port_rate,0.6348
voq_port,bench_queues4_port_rate,0.95
voq_port,bench_queues8_port_rate,0.99
voq_port,bench_random_port_rate,0.5575
voq_port,bench_share_spent_empty_port_rate,0.974
voq_port,bench_share_spent_offered_rate,1
voq_port,bench_share_spent_planes4_empty_port_rate,0.8929
voq_port,bench_share_spent_planes4_offered_rate,0.9804
voq_port,bench_share_spent_planes4_port_rate,0.8929
voq_port,bench_share_spent_port_rate,0.974
voq_port,bench_share_stuck_offered_rate,1
voq_port,bench_share_stuck_plane0_offered_rate,1
voq_port,bench_share_stuck_plane0_port_rate,1
voq_port,bench_share_stuck_port_rate,1
voq_port,bench_stat_read_latency_max,13
voq_port,cell_area_um2,12353.3
voq_port,core_area_um2,35785.2
voq_port,die_area_um2,36967.9
voq_port,excepted_endpoints,7606
voq_port,exceptions,15
voq_port,hold_slack_ns,0.008123
voq_port,max_delays_ns,3.0495
voq_port,period_ns,0.8695
voq_port,power_mw,156.489
voq_port,setup_slack_ns,0.009624
voq_port,synth_cells,70301
voq_port,timed_endpoints,70635
voq_port,wire_length_um,708307
