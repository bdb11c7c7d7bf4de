# plaster_acl placement setup

source [file join [file dirname [info script]] .. lib scan_swap.tcl]
source [file join [file dirname [info script]] .. lib place_column.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Place the body bus registers by hand at the ends of the bus and fix them.
# Left to the placer, both stages sit together near the middle of the die
# and the whole crossing falls on the port paths. A fence region made the
# global placer diverge (GPL-0305), so the registers are set on free sites
# of the north rows of each column instead, every other slot left empty.
# Take the north part of each column, beside the body pins
set core [$block getCoreArea]
set width [expr {round(10.8 * $dbu)}]
set bottom [expr {[[[$block findInst u_tree0] getBBox] yMax] - round(43.2 * $dbu)}]
place_column west [$core xMin] $bottom [expr {[$core xMin] + $width}] [$core yMax] {body_data1* body_valid1*}
place_column east [expr {[$core xMax] - $width}] $bottom [$core xMax] [$core yMax] {body_data2* body_valid2*}
