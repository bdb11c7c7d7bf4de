name,figure,value
acl_merge,bench_cycles,189386
acl_merge,bench_lookups_per_kcycle,1000
acl_merge,bench_traffic_end_ns,187464
acl_merge,bench_traffic_start_ns,175161
acl_merge,cell_area_um2,889.103
acl_merge,core_area_um2,6676.47
acl_merge,die_area_um2,7441.63
acl_merge,excepted_endpoints,2068
acl_merge,exceptions,6
acl_merge,hold_slack_ns,0.008793
acl_merge,max_delays_ns,0.8
acl_merge,multicycles,19
acl_merge,period_ns,1
acl_merge,power_mw,39.9465
acl_merge,setup_slack_ns,0.012112
acl_merge,synth_cells,3259
acl_merge,timed_endpoints,6392
acl_merge,wire_length_um,60247.9
