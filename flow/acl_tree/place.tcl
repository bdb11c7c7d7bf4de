# acl_tree placement setup

source [file join [file dirname [info script]] .. lib scan_swap.tcl]
source [file join [file dirname [info script]] .. lib place_column.tcl]

set block [ord::get_db_block]

# Set each slot's key and staging copies and its match registers in the
# north end of its own compare channel, where the stage-8 bus comes in from
# the north band and the leaf select takes the matches out, and fix them.
# Left to the placer, slot 1's priority registers went into slot 2's
# channel, and the global route of their clock net ran round the memories
# (93.5 fF, 613 ps). Part of a slot's key copy drifted toward the data bus
# in the column, into the next channel, and its wires then crossed a leaf
# memory on M2 and M4, which the memory blocks (horizontal overflow at
# global route). A fence region instead squeezed the node steps out of the
# channels and cost 500 ps.
foreach slot {0 1 2 3} {
    set low [$block findInst "slot\\\[$slot\\\].u_slot/u_leaf_low.u_macro"]
    set high [$block findInst "slot\\\[$slot\\\].u_slot/u_leaf_high.u_macro"]
    if {$low eq "NULL" || $high eq "NULL"} {
        error "slot $slot has no leaf memory pair"
    }
    set x0 [[$low getBBox] xMax]
    set x1 [[$high getBBox] xMin]
    set y1 [[$low getBBox] yMax]
    set y0 [expr {$y1 - round(32.4 * [$block getDbUnitsPerMicron])}]
    place_column "slot $slot channel" $x0 $y0 $x1 $y1 \
        [lmap name {key_9* staging* match_10* class_10* priority_10* action_10*} {
            string cat "slot\\\\\\\[$slot\\\\\\\].u_slot/" $name
        }]
}

# Set the stage-7 and stage-8 data registers and the slots' row address
# registers in the north band over the centre column, where the level-2
# step and the bus to the four channels start. With the row address
# registers at the channel mouths, the route from the step to the four
# channels stayed in the step's cycle, since the macros' address pins are
# at that end of each channel. Left to the placer, up to 42 of the data
# registers went into channel 1, and the bus then crossed the slot 1
# memories.
set west [$block findInst "slot\\\[1\\\].u_slot/u_leaf_high.u_macro"]
set east [$block findInst "slot\\\[2\\\].u_slot/u_leaf_low.u_macro"]
set top [[$block getCoreArea] yMax]
place_column "stage-8 bus" [[$west getBBox] xMax] [expr {[[$west getBBox] yMax] + round(2.16 * [$block getDbUnitsPerMicron])}] \
    [[$east getBBox] xMin] $top {data_7* data_8* slot*u_slot/row_address_8* slot*u_slot/enable_8* slot*u_slot/write_8*}
