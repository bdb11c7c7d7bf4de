# plaster_acl interface paths

# Read the slack before report_checks, which frees the paths that
# find_timing_paths returned.
proc report_interface {title from to} {
    puts "== worst $title path"
    set paths [find_timing_paths -path_delay max -from $from -to $to]
    if {![llength $paths]} {
        error "no $title path found"
    }
    set slack [get_property [lindex $paths 0] slack]
    report_checks -path_delay max -from $from -to $to -fields {fanout capacitance slew} -digits 1
    puts [format "interface %s: slack %.1f ps" $title $slack]
    return [format %.1f $slack]
}

# Report the worst path of each interface of the top
set interfaces {}
dict set interfaces lookup_bus [report_interface "lookup bus to the trees" \
    [get_cells {lookup_valid* lookup_command* lookup_data* side_valid*}] [get_pins u_tree*/lookup_*]]
dict set interfaces side_bus [report_interface "side bus to the merge" \
    [get_cells {side_valid* side_length*}] [get_pins u_merge/side_*]]
dict set interfaces tree_results [report_interface "tree results to the merge" \
    [get_pins u_tree*/tree_result*] [get_pins u_merge/tree*_result*]]
dict set interfaces merge_result [report_interface "merge result to the result port" \
    [get_pins u_merge/result_*] [get_cells {res_valid* res_data*}]]
dict set interfaces crossbar [report_interface "key crossbar" \
    [get_cells header*] [get_cells lookup_data*]]
dict set interfaces body_bus [report_interface "body bus between the columns" \
    [get_cells body_data1*] [get_cells body_data2*]]
dict set interfaces ahb_inputs [report_interface "AHB inputs" \
    [get_ports ahb_*] [all_registers -clock hclk]]
dict set interfaces ahb_outputs [report_interface "AHB outputs" \
    [all_registers -clock hclk] [get_ports ahb_*]]

# Keep the slacks for the run records
set handle [open $::env(REPORTS_DIR)/place_interfaces.txt w]
dict for {name slack} $interfaces {
    puts $handle "${name}_slack_ps $slack"
}
close $handle
