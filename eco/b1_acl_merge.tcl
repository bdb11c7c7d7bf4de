# B1 ECO of acl_merge

source $::env(PROJECT_DIR)/eco/b1_lib.tcl
load_a0

# Set up global routing as the flow does, then follow the edits
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
} else {
    source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Find the registered hit and class of each tree
foreach tree {0 1 2 3} {
    set hit_bar($tree) [output_net [register "tree${tree}_12\[19\]"]]
    set class_bar($tree) [output_net [register "tree${tree}_12\[18\]"]]
    puts "ECO: tree $tree hit [plain [$hit_bar($tree) getName]], class [plain [$class_bar($tree) getName]], both inverted"
}

# The merge keeps every register bit on QN only, and since the compare does
# not read the class bit, A0 has no true class net to take the NOR3 from.
# The gates are therefore built on the inverted bits: a majority is its own
# dual, so MAJ(hit_n, class_n, any class) gives the inverted masked hit, and
# any class is NAND4 of the four inverted class bits, from the compare
# cluster's NAND4.

# Take a majority gate beside each tree's compare, and the NAND4 beside
# those
foreach tree {0 1 2 3} {
    set majority($tree) [take_spare MAJx2_ASAP7_75t_R [centre [list $hit_bar($tree)]] {A B C Y}]
}
set point [spare_centre [list $majority(0) $majority(1) $majority(2) $majority(3)]]
set any [take_spare NAND4xp75_ASAP7_75t_R $point {A B C D Y}]

# Build the any-class term
set any [wire_spare $any b1_class_any [list A $class_bar(0) B $class_bar(1) C $class_bar(2) D $class_bar(3)]]

# Mask each hit ahead of the compares and the pair multiplexers
foreach tree {0 1 2 3} {
    set kept [wire_spare $majority($tree) b1_tree${tree}_hit_n [list A $hit_bar($tree) B $class_bar($tree) C $any]]
    set moved [move_loads $hit_bar($tree) $kept]
    puts "ECO: tree $tree: $moved pins moved to the masked hit"
}

route_and_write
