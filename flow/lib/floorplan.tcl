# Floorplan helpers

# The core and the macros sit on a grid of whole rows and M4 tracks in y
# (2.16 um), so that every fakeram pin lands on a track, and of sites and M5
# tracks in x (0.432 um). A macro flush with an east edge keeps its own width.
set ::grid_y 2.16
set ::grid_x 0.432

proc snap_up {value grid} {
    return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

proc snap_down {value grid} {
    return [expr {floor($value / $grid + 1e-9) * $grid}]
}

# Size the core from the netlist's own area, then rebuild rows and tracks.
# The height never drops below min_height and the width below min_width.
proc size_core {utilization aspect margin min_width min_height} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Measure cells and macros
    set area 0.0
    set macro_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        set area [expr {$area + $size}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $size}]
        }
    }

    # Derive the core outline
    set core_area [expr {$area / ($utilization / 100.0)}]
    set height [expr {max(sqrt($core_area * $aspect), $min_height)}]
    set width [expr {max($core_area / $height, $min_width)}]
    set height [expr {max($core_area / $width, $min_height)}]
    set height [snap_up $height $::grid_y]
    set width [snap_up $width $::grid_x]
    set margin [snap_up $margin $::grid_y]

    set die_width [expr {$width + 2 * $margin}]
    set die_height [expr {$height + 2 * $margin}]
    initialize_floorplan \
        -die_area [list 0 0 $die_width $die_height] \
        -core_area [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]] \
        -site $::env(PLACE_SITE)
    source $::env(MAKE_TRACKS)

    puts [format "Floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
        [expr {$area - $macro_area}] $macro_area $width $height \
        [expr {100.0 * $area / ($width * $height)}]]
    return [list $margin $margin [expr {$margin + $width}] [expr {$margin + $height}]]
}

# Place a macro by the lower left corner of its outline and fix it there
proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "Macro %-28s %-6s at %8.3f %8.3f" [$inst getName] $orient $x $y]
}

# Find the instances of one master, in name order
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "no instance of $master_name in the netlist"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc master_width {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [expr {double([$master getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc master_height {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    return [expr {double([$master getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Give a pin region along an edge of the given length, in fractions of it
proc edge_span {length from to} {
    return [format "%.3f-%.3f" [expr {$from * $length}] [expr {$to * $length}]]
}
