# acl_merge floorplan

source [file join [file dirname [info script]] .. lib floorplan.tcl]

set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
set back_gap [expr {2 * $halo_x}]

set action_width [master_width fakeram_256x64]
set action_height [master_height fakeram_256x64]
set bank_width [master_width fakeregfile_128x64]

# Place three facing pairs along the south edge, east to west: the action
# memories, then banks 2 and 3, then banks 0 and 1. The west strip and the
# band above the macros take the logic.
set action_channel 8.64
set bank_channel 8.64
set west_min 12.96
set north_band_min 4.32
set action_pair [expr {2 * $action_width + $action_channel}]
set bank_pair [expr {2 * $bank_width + $bank_channel}]
set min_width [expr {$action_pair + 2 * $bank_pair + 2 * $back_gap + $west_min}]
set min_height [expr {$action_height + 2 * $halo_y + $north_band_min}]

# Size the core
lassign [size_core $::env(CORE_UTILIZATION) $::env(CORE_ASPECT_RATIO) $::env(CORE_MARGIN) \
    $min_width $min_height] core_x0 core_y0 core_x1 core_y1

# Place the action memories flush east
lassign [macros_of fakeram_256x64] action_high action_low
if {![string match *action_high* [$action_high getName]]} {
    lassign [list $action_high $action_low] action_low action_high
}
place_at $action_high [expr {$core_x1 - $action_width}] $core_y0 R0
place_at $action_low [snap_down [expr {$core_x1 - $action_pair}] $::grid_x] $core_y0 MY

# Place the counter banks in pairs
set pair_east [expr {$core_x1 - $action_pair - $back_gap}]
foreach inst [macros_of fakeregfile_128x64] {
    if {![regexp {u_bank(\d)} [$inst getName] -> bank]} {
        error "counter bank [$inst getName] has no number in its name"
    }
    set pair_x1 [expr {$pair_east - (1 - $bank / 2) * ($bank_pair + $back_gap)}]
    if {$bank % 2 == 0} {
        place_at $inst [snap_down [expr {$pair_x1 - $bank_pair}] $::grid_x] $core_y0 MY
    } else {
        place_at $inst [expr {[snap_down $pair_x1 $::grid_x] - $bank_width}] $core_y0 R0
    }
}

# Place the pins by edge
set die_width [expr {$core_x1 + $core_x0}]
set die_height [expr {$core_y1 + $core_y0}]
set_io_pin_constraint -pin_names {tree*_result*} -region left:[edge_span $die_height 0.05 0.95]
set_io_pin_constraint -pin_names {side_* command_valid command_kind* command_address* command_data*} \
    -region top:[edge_span $die_width 0.02 0.48]
set_io_pin_constraint -pin_names {clk rst_n} -region top:[edge_span $die_width 0.48 0.56]
set_io_pin_constraint -pin_names {command_done read_*} -region top:[edge_span $die_width 0.60 0.95]
set_io_pin_constraint -pin_names {result_*} -region right:[edge_span $die_height 0.05 0.95]
set_io_pin_constraint -pin_names {scan_*} -region bottom:[edge_span $die_width 0.02 0.10]
