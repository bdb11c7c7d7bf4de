# B1 ECO of plaster_acl

source $::env(PROJECT_DIR)/eco/b1_lib.tcl
load_a0

# Set up global routing as the flow does, then follow the edits
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
} else {
    source $::env(FASTROUTE_TCL)
}
global_route -start_incremental

# List a net with the copies that buffers make of it
proc copies {net} {
    set result [list $net]
    foreach iterm [loads $net] {
        if {[is_buffer [$iterm getInst]]} {
            lappend result {*}[copies [output_net [$iterm getInst]]]
        }
    }
    return $result
}

# List the inverter outputs on a net and its copies
proc inverted {net} {
    set result {}
    foreach copy [copies $net] {
        foreach iterm [loads $copy] {
            if {[string match INV* [[[$iterm getInst] getMaster] getName]]} {
                lappend result [output_net [$iterm getInst]]
            }
        }
    }
    if {![llength $result]} {
        error "[plain [$net getName]] has no inverter"
    }
    return $result
}

# Take the copy of a signal with a cell pin nearest to a point
proc nearest_copy {nets point} {
    lassign $point x y
    set best ""
    foreach net $nets {
        foreach copy [copies $net] {
            foreach iterm [$copy getITerms] {
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                }
                set box [$inst getBBox]
                set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $copy
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Find bit 2 of the status word and of its transfer register
set word [register "u_status.status_word\[2\]"]
set transfer [register "u_status.status_transfer\[2\]"]
set word_d [[$word findITerm D] getNet]
set transfer_d [[$transfer findITerm D] getNet]
set point [spare_centre [list $word $transfer]]

# Find the lookup result at the merge's pins
set merge [$::block findInst u_merge]
set valid [nearest_copy [list [[$merge findITerm result_valid] getNet]] $point]
set hit [nearest_copy [list [[$merge findITerm {result_data[141]}] getNet]] $point]

# Take core_reset after an inverter, since its flop has QN only
set reset [nearest_copy [inverted [output_net [register u_reset_core.core_reset]]] $point]

# Find the inverted copy turn on the word's D gate. A0 maps the word's next
# state to OA211, (A1 | A2) & B & C, with the inverted clear bit on one OR
# input and the inverted copy turn on the other.
set gate ""
set net $word_d
while {$gate eq "" || [is_buffer $gate]} {
    set gate ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
    if {$gate eq ""} {
        error "[plain [$net getName]] has no driver"
    }
    if {[is_buffer $gate]} {
        set net [[$gate findITerm A] getNet]
    }
}
if {![string match OA211* [[$gate getMaster] getName]]} {
    error "the word's D gate [plain [$gate getName]] is [[$gate getMaster] getName], not OA211"
}
set clear_n [copies [output_net [register "u_ahb_slave.clear_transfer\[2\]"]]]
set turn_n ""
foreach {pin other} {A1 A2 A2 A1} {
    if {[[$gate findITerm $pin] getNet] in $clear_n} {
        set turn_n [[$gate findITerm $other] getNet]
    }
}
if {$turn_n eq ""} {
    error "the word's D gate [plain [$gate getName]] has no clear bit on A1 or A2"
}
puts "ECO: valid [plain [$valid getName]], hit [plain [$hit getName]], core reset [plain [$reset getName]],\
    inverted copy turn [plain [$turn_n getName]] at [plain [$gate getName]]"
puts "ECO: D of the word [plain [$word_d getName]], of the transfer register [plain [$transfer_d getName]]"

# Take a NOR2, an AND2 and an OR2 beside each flop. Every AO21x1 spare of
# the routed top has the A0 vias of pins A2 and B on one M2 track, 54 nm
# apart, so the set term takes two gates instead of one.
set word_nor [take_spare NOR2x1_ASAP7_75t_R [spare_centre [list $word]] {A B Y}]
set word_and [take_spare AND2x2_ASAP7_75t_R [spare_centre [list $word]] {A B Y}]
set word_or [take_spare OR2x2_ASAP7_75t_R [spare_centre [list $word]] {A B Y}]
set transfer_nor [take_spare NOR2x1_ASAP7_75t_R [spare_centre [list $transfer]] {A B Y}]
set transfer_and [take_spare AND2x2_ASAP7_75t_R [spare_centre [list $transfer]] {A B Y}]
set transfer_or [take_spare OR2x2_ASAP7_75t_R [spare_centre [list $transfer]] {A B Y}]

# Set the word on a valid lookup without a hit, unless the core is in reset
set miss [wire_spare $word_nor b1_word_miss [list A $hit B $reset]]
set set_term [wire_spare $word_and b1_word_set [list A $valid B $miss]]
set next [wire_spare $word_or b1_word_next [list A $set_term B $word_d]]
move_pin [$word findITerm D] $next

# Set the transfer register the same way on a copy turn. A turn never
# comes during a link hold, which clears the register.
set miss [wire_spare $transfer_nor b1_transfer_miss [list A $hit B $turn_n]]
set set_term [wire_spare $transfer_and b1_transfer_set [list A $valid B $miss]]
set next [wire_spare $transfer_or b1_transfer_next [list A $set_term B $transfer_d]]
move_pin [$transfer findITerm D] $next

route_and_write
