# Partition abstract

# Load one corner only. With both loaded, write_timing_model gives every
# view the slow clock-to-output.
set view_corner $::env(ABSTRACT_CORNER)
if {$::env(CORNERS) ne $view_corner} {
    error "abstract of $view_corner needs CORNERS=$view_corner, not '$::env(CORNERS)'"
}
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).odb
source $::env(SET_RC_TCL)
puts "Abstract of $::env(DESIGN_NAME) from $::env(ABSTRACT_SOURCE) at the $view_corner corner"

# Read the SDC without its port drivers. write_timing_model would count the
# driver of the clock port into every arc (25 ps), and the top times the
# pins with its own drivers.
rename ::set_driving_cell ::abstract_set_driving_cell
proc ::set_driving_cell {args} {}
set ::clock_tree_built 1
source $::env(CLOCK_SDC_FILE)
rename ::set_driving_cell {}
rename ::abstract_set_driving_cell ::set_driving_cell

# Time the routed block on its extracted wires, an earlier stage on its
# global routes or its placement
set spef $::env(RESULTS_DIR)/$::env(ABSTRACT_SOURCE).spef
if {[file exists $spef]} {
    read_spef $spef
} elseif {$::env(ABSTRACT_SOURCE) eq "6_final"} {
    error "no parasitics $spef for the routed block"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}

# Count the tree from the clock pin, without source latency
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# Cover the whole outline on every layer the block routes, so that no top
# route enters the strips between the core and the die edge. This is done in
# this session only and never saved.
set block [ord::get_db_block]
set die [$block getDieArea]
set top_level [[[ord::get_db_tech] findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
        odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
}

# Write the views
set library $::env(RESULTS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -library_name $::env(DESIGN_NAME)_$view_corner $library
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
puts "Wrote $library and $::env(DESIGN_NAME).lef"
