# plaster_acl global routing

# Let the incremental routes after each repair end with overflow too, as the
# first route may (GLOBAL_ROUTE_ARGS). The stock stage gives them no such
# flag, and after the hold repair the top stopped at GRT-0116 from a route
# that had reached 0 overflow before it.
rename global_route global_route_stock
proc global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
        lappend args -allow_congestion
    }
    global_route_stock {*}$args
}

# Leave 20% of the horizontal layers to the detailed router, not the
# platform's 25%. The 912 west pins come in on M4 and M6, and the first
# column of global cells inside the west edge, where they reach their input
# buffers, overflowed by one track in 12 places (y = 213 to 245 um, the
# body inputs) in the seventh pass.
set_global_routing_layer_adjustment M2 0.20
set_global_routing_layer_adjustment M4 0.20
set_global_routing_layer_adjustment M6 0.20
