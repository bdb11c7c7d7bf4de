# acl_tree floorplan

source [file join [file dirname [info script]] .. lib floorplan.tcl]

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set back_gap [expr {2 * $halo_x}]

set leaf_width [master_width fakeram_256x128]
set leaf_height [master_height fakeram_256x128]
set level1_width [master_width fakeram7_128x64]
set level1_height [master_height fakeram7_128x64]
set level2_width [master_width fakeram_256x64]
set level2_height [master_height fakeram_256x64]

# Leave a compare channel between the pin edges of each leaf pair. The centre
# column holds both node memories, one above the other, and the channel that
# they face.
set channel_min 10.8
set column_channel_min 9.0
set column_min [expr {$level2_width + 4 * $halo_x + $column_channel_min}]
set min_width [expr {4 * (2 * $leaf_width + $channel_min) + 2 * $back_gap + $column_min}]
set min_height [expr {$leaf_height + 2 * $halo_y}]

# Size the core
lassign [size_core $::env(CORE_UTILIZATION) $::env(CORE_ASPECT_RATIO) $::env(CORE_MARGIN) \
    $min_width $min_height] core_x0 core_y0 core_x1 core_y1
set width [expr {$core_x1 - $core_x0}]

set channel [snap_down [expr {($width - 2 * $back_gap - $column_min) / 4 - 2 * $leaf_width}] $::grid_x]
set channel [expr {max($channel, $channel_min)}]
set pair_width [expr {2 * $leaf_width + $channel}]
set column_x0 [expr {$core_x0 + 2 * $pair_width + $back_gap}]
set column_x1 [expr {$core_x1 - 2 * $pair_width - $back_gap}]

# Place the leaf memories, slots 0 and 1 west of the column and 2 and 3 east.
# The low half of a slot is mirrored so both pin edges face its channel.
set pair_x0 [list $core_x0 \
    [expr {$core_x0 + $pair_width + $back_gap}] \
    $column_x1 \
    [expr {$column_x1 + $pair_width + $back_gap}]]

foreach inst [macros_of fakeram_256x128] {
    if {![regexp {slot\\?\[(\d+)\\?\]\..*u_leaf_(high|low)} [$inst getName] -> slot half]} {
        error "leaf memory [$inst getName] has no slot in its name"
    }
    set x [lindex $pair_x0 $slot]
    if {$half eq "low"} {
        place_at $inst [snap_down $x $::grid_x] $core_y0 MY
    } else {
        set x [expr {[snap_down [expr {$x + $pair_width}] $::grid_x] - $leaf_width}]
        place_at $inst $x $core_y0 R0
    }
}

# Place the node memories in the column, pin edges on the column channel.
# Both stay below the leaf tops, so that the north band is left whole as the
# highway that carries the stage-8 data bus to all four compare channels, and
# its rows tie the east and west halves of the supply grid together. The
# level-1 memory first stood in the north band over slot 1 and left a 9 um
# gap, which the west-bound bus overflowed at global route.
set level1 [macros_of fakeram7_128x64]
set level1_x [snap_down [expr {$column_x1 - $back_gap - $level1_width}] $::grid_x]
place_at $level1 $level1_x $core_y0 R0

# Stack the level-2 memory on the level-1 memory, so that the column's free
# rows lie above it and widen the channel's mouth into the north band. With
# the memory's top at the leaf tops, all of its 137 signal pins left through
# the 10 um channel beside slot 1, and the router's last violations lay at
# that mouth in every pass.
set level2 [macros_of fakeram_256x64]
set level2_x [snap_down [expr {$column_x1 - $back_gap - $level2_width}] $::grid_x]
place_at $level2 $level2_x [expr {$core_y0 + $level1_height + 2 * $halo_y}] R0

# Place the pins by edge
set die_width [expr {$core_x1 + $core_x0}]
set_io_pin_constraint -pin_names {clk rst_n tree_id* lookup_*} -region top:[edge_span $die_width 0.20 0.58]
set_io_pin_constraint -pin_names {tree_result*} -region top:[edge_span $die_width 0.74 0.94]
set_io_pin_constraint -pin_names {scan_*} -region bottom:[edge_span $die_width 0.44 0.56]
