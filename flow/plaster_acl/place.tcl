# plaster_acl placement setup

source [file join [file dirname [info script]] .. lib scan_swap.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the body bus registers by hand at the ends of the bus and fix them.
# Left to the placer, both stages sit together near the middle of the die
# and the whole crossing falls on the port paths. A fence region made the
# global placer diverge (GPL-0305), so the registers are set on free sites
# of the north rows of each column instead, every other slot left empty.
proc place_column {name x0 y0 x1 y1 patterns} {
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
    puts "Placed $next body registers in $name"
}

# Take the north part of each column, beside the body pins
set core [$block getCoreArea]
set width [expr {round(10.8 * $dbu)}]
set bottom [expr {[[[$block findInst u_tree0] getBBox] yMax] - round(43.2 * $dbu)}]
place_column west [$core xMin] $bottom [expr {[$core xMin] + $width}] [$core yMax] {body_data1* body_valid1*}
place_column east [expr {[$core xMax] - $width}] $bottom [$core xMax] [$core yMax] {body_data2* body_valid2*}
