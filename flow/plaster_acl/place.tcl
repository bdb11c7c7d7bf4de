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
# Use every other row as well, so that the registers spread along their
# pins. Packed four a row, the 528 body registers took only the first 36 um
# of the column's 95, and the global route overflowed beside them (25 boxes
# on the fourteenth pass's clock tree database, 0 with every other row).
set row_step 2
place_column west [$core xMin] $bottom [expr {[$core xMin] + $width}] [$core yMax] {body_data1* body_valid1*} $row_step
place_column east [expr {[$core xMax] - $width}] $bottom [$core xMax] [$core yMax] {body_data2* body_valid2*} $row_step

# Set the header registers beside their pins and the lookup bus registers
# at the mouth of the middle channel, both inside the crossbar region, so
# that the crossbar is placed between them. A region given to the global
# placer made it diverge (GPL-0305) as well.
set tree1 [[$block findInst u_tree1] getBBox]
set tree0 [[$block findInst u_tree0] getBBox]
set centre [expr {double([$tree1 yMax] + [$tree0 yMin]) / 2 / $dbu}]
set y0 [[odb::dbIntProperty_find $block crossbar_y0] getValue]
set y1 [[odb::dbIntProperty_find $block crossbar_y1] getValue]
place_column header [$core xMin] $y0 [expr {[$core xMin] + $width}] $y1 {header*} $row_step
set mouth_x1 [expr {[$tree1 xMin] - round(2.16 * $dbu)}]
set mouth_y0 [expr {round(($centre - 21.6) * $dbu)}]
set mouth_y1 [expr {round(($centre + 21.6) * $dbu)}]
place_column lookup [expr {$mouth_x1 - $width}] $mouth_y0 $mouth_x1 $mouth_y1 {lookup_* side_*}

# Set the update engine's handshake registers just north of the crossbar
# region. The header valid register there decides in the same cycle whether
# a command may go to a slot or a profile, and the thirteenth pass's placer
# drew the engine beside the merge, so that path crossed the die twice and
# missed setup by 416 ps at the clock tree stage, and the profile gates'
# enable by 421 ps. Every command and merge register comes too, since
# their enables are decoded here: with only the handshake registers set, the
# placer put the command registers' muxes beside the AHB slave and the
# merge, and paths crossed the die up to four times (-341 ps at placement).
# The AHB command words, the merge's done flag and the merge command bus
# then take one long crossing each.
set engine_x0 [expr {[$core xMin] + 2 * $width}]
set engine_x1 [expr {[$core xMin] + 4 * $width}]
place_column engine $engine_x0 $y1 $engine_x1 [expr {$y1 + $width}] {
    u_update_engine.command_* u_update_engine.merge_* u_update_engine.counter_*
}

# Set the AHB slave's registers in the north region along the AHB pins,
# on every other row. Left free, its read mux and address decode were split
# between the west column and the merge, and the read data missed setup by
# 225 ps at placement. Packed into the first 65 um of the pins' 200, they
# left the worst global route congestion of the north region there on the
# fourteenth pass.
set tree2 [[$block findInst u_tree2] getBBox]
set clock_x [expr {([$tree0 xMax] + [$tree2 xMin]) / 2}]
set ahb_x0 [expr {$clock_x + 2 * $width}]
place_column ahb $ahb_x0 [expr {[$core yMax] - $width}] [expr {$ahb_x0 + 18 * $width}] [$core yMax] {u_ahb_slave.*} $row_step

# Set the merge command port registers and the merge done register along the
# merge's north edge, beside the pins they serve. Left free, they followed
# the update engine into the west column, and the done flag, which leaves
# the merge 440 ps after its clock pin, missed setup by 206 ps at global
# route on its way to them.
set merge [[$block findInst u_merge] getBBox]
set merge_width [expr {[$merge xMax] - [$merge xMin]}]
set edge_y0 [expr {[$merge yMax] + round(1.08 * $dbu)}]
set edge_y1 [expr {$edge_y0 + $width}]
place_column merge_port [expr {[$merge xMin] + round(0.02 * $merge_width)}] $edge_y0 \
    [expr {[$merge xMin] + round(0.48 * $merge_width)}] $edge_y1 {merge_port_*}
place_column merge_done [expr {[$merge xMin] + round(0.60 * $merge_width)}] $edge_y0 \
    [expr {[$merge xMin] + round(0.95 * $merge_width)}] $edge_y1 {merge_done_port*}
