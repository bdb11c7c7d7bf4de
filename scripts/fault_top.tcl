# Broken copy of the placed top

read_db $::env(RESULTS_DIR)/3_place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Turn u_tree0 upright and widen the clock channel to 14.8 um
# Read the corner first, because the box follows the instance
set tree [$block findInst u_tree0]
set box [$tree getBBox]
set x [$box xMin]
set y [$box yMin]
$tree setPlacementStatus PLACED
$tree setOrient R0
$tree setLocation $x $y
$tree setPlacementStatus FIRM
set tree [$block findInst u_tree2]
set box [$tree getBBox]
set x [$box xMin]
set y [$box yMin]
$tree setPlacementStatus PLACED
$tree setLocation [expr {$x + 4 * $dbu}] $y
$tree setPlacementStatus FIRM

write_db $::env(RESULTS_DIR)/fault_place.odb
puts "Wrote fault_place.odb with u_tree0 in R0 and u_tree2 moved 4 um east"
