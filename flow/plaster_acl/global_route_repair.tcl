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

# Let this repair size the scan flops as well. The flow keeps SDF* out of
# every other step, so the twelfth pass's top kept 27 slew misses in the key
# crossbar on nets driven by SDFHx1 header registers, and its routed
# database had no room beside them for a larger flop.
set scan_flop_sizes [get_lib_cells {*/SDFHx2_* */SDFHx3_* */SDFHx4_*}]
puts "Scan flop sizes open to the repair: [llength $scan_flop_sizes]"
unset_dont_use $scan_flop_sizes

# Repair slew and capacitance again. The stage repairs them before its hold
# repair, whose buffers split long nets and are left on them unchecked.
# Keep 20% of the slew limit in hand: sign-off's extraction read 201 pins
# over the limit on the tenth pass's routed top, where this repair had left
# 14.
# Split nets longer than 120 um as well. The eleventh pass's top routed a
# 240 um net from a BUFx16f along M2 at the south edge, 0.54 ns at sign-off,
# where this stage had estimated it under the limit.
global_route -start_incremental
repair_design -verbose -slew_margin 20 -max_wire_length 120
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair_design.rpt
set_dont_use $scan_flop_sizes
estimate_parasitics -global_routing
report_electrical "After the second design repair"

# Add hold margin at the partitions and the input registers
# The routed and extracted top read 28 ps less hold slack than this stage on
# the lookup bus into the trees (eleventh pass: -17.6 ps at FF at sign-off)
# and 11 ps less from body_in to its first registers. With 38 ps at the
# partitions the twelfth pass still missed by 1.4 ps there, on two bits that
# had no cell left to slow, so they get 45 ps. The clock's own 8 ps are
# included, since a pin's uncertainty replaces the clock's. The fifteenth
# pass's routed top read about 50 ps less on the lookup bus than this stage
# (-15.1 ps at FF), and PARTITION_HOLD_MARGIN sets another margin for a
# trial.
set partition_clock_pins [get_pins {u_tree*/clk u_merge/clk}]
set input_ports [get_ports {hdr_* body_in*}]
set input_register_pins [get_fanout -from $input_ports -endpoints_only -flat]
set input_registers [get_cells -of_objects $input_register_pins]
set input_clock_pins [get_pins -of_objects $input_registers -filter "is_clock"]
puts "Hold margin: [llength $partition_clock_pins] partition clock pins, [llength $input_clock_pins] input register clock pins"
set_clock_uncertainty -hold 23 $input_clock_pins
set partition_hold_margin [expr {[info exists ::env(PARTITION_HOLD_MARGIN)] ? $::env(PARTITION_HOLD_MARGIN) : 45}]
set_clock_uncertainty -hold $partition_hold_margin $partition_clock_pins

# Repair setup and hold again on the new buffers
global_route -start_incremental
repair_timing_helper
detailed_placement
global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_second_repair_timing.rpt
unset_clock_uncertainty -hold $partition_clock_pins
unset_clock_uncertainty -hold $input_clock_pins
estimate_parasitics -global_routing
report_electrical "After the second timing repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Report the stage again and write its guides
report_metrics 5 "global route second repair"
write_guides $::env(RESULTS_DIR)/route.guide
