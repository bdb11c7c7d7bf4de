# plaster_acl repair after global routing

# Count the slew and capacitance misses that the stage left
proc report_electrical {title} {
    puts [format "%s: slew violations %d, capacitance violations %d" $title \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

estimate_parasitics -global_routing
report_electrical "After the stage's repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Repair slew and capacitance again. The stage repairs them before its hold
# repair, whose buffers split long nets and are left on them unchecked.
# Keep 20% of the slew limit in hand: sign-off's extraction read 201 pins
# over the limit on the tenth pass's routed top, where this repair had left
# 14.
set ::env(SLEW_MARGIN) 20
global_route -start_incremental
repair_design_helper
unset ::env(SLEW_MARGIN)
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair_design.rpt
estimate_parasitics -global_routing
report_electrical "After the second design repair"

# Repair setup and hold again on the new buffers
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair_timing.rpt
estimate_parasitics -global_routing
report_electrical "After the second timing repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Report the stage again and write its guides
report_metrics 5 "global route second repair"
write_guides $::env(RESULTS_DIR)/route.guide
