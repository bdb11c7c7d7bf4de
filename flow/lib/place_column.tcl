# Register placement by hand

# Set registers on free sites of the rows inside a strip, in bit order from
# the south, every other site left empty, and mark them FIRM. With a row
# step above 1, only every so many rows are used.
proc place_column {name x0 y0 x1 y1 patterns {row_step 1}} {
    set block [ord::get_db_block]
    set site [expr {round(0.054 * [$block getDbUnitsPerMicron])}]

    # Collect the registers in bit order
    set named {}
    foreach inst [$block getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend named [list [$inst getName] $inst]
                break
            }
        }
    }
    set registers [lmap entry [lsort -dictionary -index 0 $named] {lindex $entry 1}]
    if {![llength $registers]} {
        error "column $name holds no register"
    }

    # Find the free stretches of each row inside the strip
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] >= $y0 && [$box yMax] <= $y1 && [$box xMin] < $x1 && $x0 < [$box xMax]} {
            lappend rows [list [$box yMin] $row]
        }
    }
    set rows [lsort -integer -index 0 $rows]
    set kept {}
    for {set index 0} {$index < [llength $rows]} {incr index $row_step} {
        lappend kept [lindex $rows $index]
    }
    set rows $kept
    set taken {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            set box [$inst getBBox]
            if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
                lappend taken [list [$box xMin] [$box xMax] [$box yMin]]
            }
        }
    }

    # Fill the rows from the south, one slot used and one left free
    set next 0
    foreach entry $rows {
        lassign $entry row_y row
        set origin [[$row getBBox] xMin]
        set x [expr {max($x0, $origin)}]
        set x [expr {$origin + (($x - $origin + $site - 1) / $site) * $site}]
        set row_x1 [expr {min($x1, [[$row getBBox] xMax])}]
        while {$next < [llength $registers]} {
            set inst [lindex $registers $next]
            set width [[$inst getMaster] getWidth]
            if {$x + $width > $row_x1} {
                break
            }
            set clash 0
            foreach box $taken {
                lassign $box left right bottom
                if {$bottom == $row_y && $left < $x + $width && $x < $right} {
                    set clash $right
                }
            }
            if {$clash} {
                set x [expr {$origin + (($clash - $origin + $site - 1) / $site) * $site}]
                continue
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $row_y
            $inst setPlacementStatus FIRM
            lappend taken [list $x [expr {$x + $width}] $row_y]
            set x [expr {$x + 2 * $width}]
            incr next
        }
    }
    if {$next < [llength $registers]} {
        error "column $name has room for $next of [llength $registers] registers"
    }
    puts "Placed $next registers in $name"
}
