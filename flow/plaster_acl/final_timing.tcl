# plaster_acl final timing by corner

# Read the routed parasitics into each corner. The stock report reads the
# SPEF once, which leaves the fast corner on estimated wires.
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Report the worst endpoints of each corner
foreach corner {slow fast} {
    puts "== setup at the $corner corner"
    report_checks -path_delay max -corner $corner -group_path_count 5 -format end
    puts "== hold at the $corner corner"
    report_checks -path_delay min -corner $corner -group_path_count 5 -format end
}
report_clock_skew
report_clock_latency -clocks clk
report_worst_slack -max
report_worst_slack -min
report_tns
