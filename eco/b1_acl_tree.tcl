# B1 ECO of acl_tree

source $::env(PROJECT_DIR)/eco/b1_lib.tcl
load_a0

# Set up global routing as the flow does, then follow the edits
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
} else {
    source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# Find the match and class of each slot. Each leaf slot inverts its QN
# registers at its outputs, so the leaf select reads both bits true. The
# repairs can put buffers between the register and its inverter.
proc true_output {register} {
    set inverters {}
    set nets [list [output_net $register]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [loads $net] {
            set inst [$iterm getInst]
            if {[string match INV* [[$inst getMaster] getName]]} {
                lappend inverters $inst
            } elseif {[is_buffer $inst]} {
                lappend nets [output_net $inst]
            }
        }
    }
    if {[llength $inverters] != 1} {
        error "[$register getName] has [llength $inverters] inverters on QN and its buffered copies"
    }
    return [output_net [lindex $inverters 0]]
}
foreach slot {0 1 2 3} {
    set match($slot) [true_output [register "slot\[$slot\].u_slot/match_10"]]
    set class($slot) [true_output [register "slot\[$slot\].u_slot/class_10"]]
    puts "ECO: slot $slot match [plain [$match($slot) getName]], class [plain [$class($slot) getName]]"
}

# Take a majority gate beside each slot's compares, and the class gates
# beside those
foreach slot {0 1 2 3} {
    set majority($slot) [take_spare MAJx2_ASAP7_75t_R [centre [list $match($slot)]] {A B C Y}]
}
set point [spare_centre [list $majority(0) $majority(1) $majority(2) $majority(3)]]
set upper [take_spare OR2x2_ASAP7_75t_R $point {A B Y}]
set none [take_spare NOR3x1_ASAP7_75t_R $point {A B C Y}]

# Build the no-class term. Slot 4 is tied off, so four class bits remain.
set upper [wire_spare $upper b1_class_upper [list A $class(2) B $class(3)]]
set none [wire_spare $none b1_class_none [list A $class(0) B $class(1) C $upper]]

# Mask each slot's match ahead of the pair compares
foreach slot {0 1 2 3} {
    set kept [wire_spare $majority($slot) b1_slot${slot}_hit [list A $match($slot) B $class($slot) C $none]]
    set moved [move_loads $match($slot) $kept]
    puts "ECO: slot $slot: $moved pins moved to the masked match"
}

route_and_write
