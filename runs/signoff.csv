name,figure,value
acl_merge,bench_cycles,189386
acl_merge,bench_lookups_per_kcycle,1000
acl_merge,bench_traffic_end_ns,187465
acl_merge,bench_traffic_start_ns,175161
acl_merge,cell_area_um2,839.793
acl_merge,core_area_um2,6701.67
acl_merge,die_area_um2,7468.69
acl_merge,excepted_endpoints,29
acl_merge,exceptions,2
acl_merge,hold_slack_ns,0.006838
acl_merge,max_delays_ns,0.8
acl_merge,period_ns,1
acl_merge,power_mw,39.9881
acl_merge,setup_slack_ns,0.015992
acl_merge,synth_cells,3264
acl_merge,timed_endpoints,6477
acl_merge,wire_length_um,59678.8
acl_merge_b1,bench_cycles,189386
acl_merge_b1,bench_lookups_per_kcycle,1000
acl_merge_b1,bench_traffic_end_ns,187465
acl_merge_b1,bench_traffic_start_ns,175161
acl_merge_b1,cell_area_um2,839.793
acl_merge_b1,core_area_um2,6701.67
acl_merge_b1,die_area_um2,7468.69
acl_merge_b1,excepted_endpoints,0
acl_merge_b1,exceptions,1
acl_merge_b1,hold_slack_ns,0.006838
acl_merge_b1,period_ns,1
acl_merge_b1,power_mw,39.9884
acl_merge_b1,setup_slack_ns,0.020049
acl_merge_b1,synth_cells,3268
acl_merge_b1,timed_endpoints,6477
acl_merge_b1,wire_length_um,59881.1
acl_tree,bench_cycles,189386
acl_tree,bench_lookups_per_kcycle,1000
acl_tree,bench_traffic_end_ns,187465
acl_tree,bench_traffic_start_ns,175161
acl_tree,cell_area_um2,2226.92
acl_tree,core_area_um2,26957.8
acl_tree,die_area_um2,28478.8
acl_tree,excepted_endpoints,1045
acl_tree,exceptions,3
acl_tree,hold_slack_ns,0.001442
acl_tree,max_delays_ns,0.8
acl_tree,period_ns,1
acl_tree,power_mw,34.6154
acl_tree,setup_slack_ns,0.003162
acl_tree,synth_cells,11438
acl_tree,timed_endpoints,14214
acl_tree,wire_length_um,233322
acl_tree_b1,bench_cycles,189386
acl_tree_b1,bench_lookups_per_kcycle,1000
acl_tree_b1,bench_traffic_end_ns,187465
acl_tree_b1,bench_traffic_start_ns,175161
acl_tree_b1,cell_area_um2,2226.92
acl_tree_b1,core_area_um2,26957.8
acl_tree_b1,die_area_um2,28478.8
acl_tree_b1,excepted_endpoints,1024
acl_tree_b1,exceptions,2
acl_tree_b1,hold_slack_ns,0.001442
acl_tree_b1,period_ns,1
acl_tree_b1,power_mw,34.6168
acl_tree_b1,setup_slack_ns,-0.164228
acl_tree_b1,synth_cells,11632
acl_tree_b1,timed_endpoints,14214
acl_tree_b1,wire_length_um,234110
plaster_acl,bench_cycles,189386
plaster_acl,bench_lookups_per_kcycle,1000
plaster_acl,bench_traffic_end_ns,187465
plaster_acl,bench_traffic_start_ns,175161
plaster_acl,cell_area_um2,4632.18
plaster_acl,core_area_um2,202749
plaster_acl,die_area_um2,206959
plaster_acl,excepted_endpoints,1036
plaster_acl,exceptions,8
plaster_acl,hold_slack_ns,-0.015083
plaster_acl,max_delays_ns,1
plaster_acl,period_ns,1
plaster_acl,power_mw,210.181
plaster_acl,setup_slack_ns,0.023298
plaster_acl,synth_cells,16311
plaster_acl,timed_endpoints,18177
plaster_acl,wire_length_um,907395
plaster_acl_b1,bench_cycles,189386
plaster_acl_b1,bench_lookups_per_kcycle,1000
plaster_acl_b1,bench_traffic_end_ns,187465
plaster_acl_b1,bench_traffic_start_ns,175161
plaster_acl_b1,cell_area_um2,4632.18
plaster_acl_b1,core_area_um2,202749
plaster_acl_b1,die_area_um2,206959
plaster_acl_b1,excepted_endpoints,1036
plaster_acl_b1,exceptions,8
plaster_acl_b1,hold_slack_ns,-0.015094
plaster_acl_b1,max_delays_ns,1
plaster_acl_b1,period_ns,1
plaster_acl_b1,power_mw,210.189
plaster_acl_b1,setup_slack_ns,-0.016591
plaster_acl_b1,synth_cells,16798
plaster_acl_b1,timed_endpoints,18177
plaster_acl_b1,wire_length_um,907878
