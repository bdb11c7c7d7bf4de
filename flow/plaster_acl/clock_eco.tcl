# plaster_acl clock balance on the routed top

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Time the top on its extracted wires, each corner with its own reading
set ::clock_tree_built 1
source $::env(CLOCK_SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
source [file join [file dirname [info script]] clock_taps.tcl]
set sinks [tap_sinks]
set latencies [tap_latencies $sinks]
report_taps "routed" $sinks $latencies

# Collect the port registers: the clk registers that take a header or body
# input, or drive a result or body output
set tap_of {}
set sta_pin {}
dict for {tap pins} $sinks {
    foreach pin $pins {
        set name [[[sta::sta_to_db_pin $pin] getInst] getName]
        dict set tap_of $name $tap
        dict set sta_pin $name $pin
    }
}

# Follow a net through buffers and inverters to the registers that it
# reaches, forward to their inputs or back to their outputs
proc passes_through {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}
proc registers_after {net depth} {
    set found {}
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[[$inst getMaster] isSequential]} {
            lappend found $inst
        } elseif {$depth > 0 && [passes_through $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[registers_after $output [expr {$depth - 1}]]
            }
        }
    }
    return $found
}
proc register_before {net depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
        return $inst
    }
    if {$depth > 0 && [passes_through $inst]} {
        set input [[$inst findITerm A] getNet]
        if {$input ne "NULL"} {
            return [register_before $input [expr {$depth - 1}]]
        }
    }
    return ""
}
set port_pins {}
set ports 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        continue
    }
    set registers {}
    if {[string match hdr_* $name] || [string match body_in* $name]} {
        set registers [registers_after $net 8]
    } elseif {[string match res_* $name] || [string match body_out* $name]} {
        set registers [register_before $net 8]
    } else {
        continue
    }
    incr ports
    foreach inst $registers {
        if {[dict exists $tap_of [$inst getName]]} {
            dict set port_pins [$inst getName] 1
        }
    }
}
puts "Port registers: [dict size $port_pins] on $ports header, body and result ports"
if {[dict size $port_pins] == 0} {
    error "no port registers found"
}

# Measure the port registers against the mean clock arrival of every clk
# register, spare and gated ones included, at the slow corner, from which
# the port budgets count. The gated key profile registers are clocked about
# 250 ps late for their gates' enable, so they pull the mean away from the
# port registers.
set all_pins {}
foreach pin [all_registers -clock clk -clock_pins] {
    if {![regexp {^u_(tree[0-3]|merge)/} [get_full_name $pin]]} {
        lappend all_pins $pin
    }
}
puts "Registers on clk: [llength $all_pins]"
proc measure {} {
    global port_pins tap_of sta_pin all_pins
    sta::find_timing
    set values {}
    foreach pin $all_pins {
        lappend values [dict get [clock_arrivals $pin] slow]
    }
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set worst 0.0
    set over 0
    set ::port_excess 0.0
    set by_tap {}
    set ::port_times {}
    foreach name [dict keys $port_pins] {
        set time [dict get [clock_arrivals [dict get $sta_pin $name]] slow]
        dict set ::port_times $name $time
        dict lappend by_tap [dict get $tap_of $name] $time
        set worst [expr {max($worst, abs($time - $mean))}]
        set ::port_excess [expr {$::port_excess + max(0.0, abs($time - $mean) - 40.0)}]
        if {abs($time - $mean) > 50.0} {
            incr over
        }
    }
    return [list $worst $mean $over $by_tap]
}
proc report_port_registers {title} {
    lassign [measure] worst mean over by_tap
    puts "== port registers, $title"
    puts [format "%-13s %6s %9s %9s %9s" tap count min_ps mean_ps max_ps]
    foreach tap [lsort [dict keys $by_tap]] {
        set list [dict get $by_tap $tap]
        puts [format "%-13s %6d %9.1f %9.1f %9.1f" $tap [llength $list] [tcl::mathfunc::min {*}$list] \
            [expr {[tcl::mathop::+ {*}$list] / [llength $list]}] [tcl::mathfunc::max {*}$list]]
    }
    puts [format "Mean of every clk register %.1f ps, port registers up to %.1f ps from it, %d over 50 ps" \
        $mean $worst $over]
    return $worst
}
report_port_registers "routed"
report_worst_slack -max
report_worst_slack -min

# Name the buffers of a tap by depth. Depth 0 is the chain above the tap
# buffer that clocks this tap alone (its pads and trunk buffers), each
# buffer a level of its own; below it, every buffer of one depth of the
# tree builder's tree is one level, so that a level moves all its sinks
# alike.
proc tap_levels {tap} {
    set block [ord::get_db_block]
    set root [$block findInst clk_trunk_$tap]
    set chain [list $root]
    set cell $root
    while {1} {
        set net [[$cell findITerm A] getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
            break
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set cell [$driver getInst]
        if {![string match BUF* [[$cell getMaster] getName]]} {
            break
        }
        set chain [linsert $chain 0 $cell]
    }
    set levels [lmap cell $chain {list $cell}]
    set front [list $root]
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            set net [[$cell findITerm Y] getNet]
            if {$net eq "NULL"} {
                continue
            }
            foreach pin [$net getITerms] {
                set load [$pin getInst]
                if {[$pin isInputSignal] && [string match BUF* [[$load getMaster] getName]]} {
                    lappend next $load
                }
            }
        }
        if {[llength $next]} {
            lappend levels $next
        }
        set front $next
    }
    return $levels
}

# Swap every buffer of a level one threshold voltage faster or slower
proc swap_level {cells direction} {
    if {$direction eq "faster"} {
        set steps {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
    } else {
        set steps {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
    }
    set swapped 0
    foreach cell $cells {
        set master [[$cell getMaster] getName]
        foreach {from to} $steps {
            if {[string match *$from $master]} {
                set name [string range $master 0 end-[string length $from]]$to
                set target [[ord::get_db] findMaster $name]
                if {$target ne "NULL"} {
                    $cell swapMaster $target
                    incr swapped
                }
                break
            }
        }
    }
    return $swapped
}

# Name the buffers ahead of the key profile gates by depth, four to a
# level, and the tree builder's buffers below them
proc gate_levels {} {
    set block [ord::get_db_block]
    set chains {}
    set roots {}
    foreach inst [$block getInsts] {
        if {![string match *profile_gate*u_icg [$inst getName]]} {
            continue
        }
        lappend roots $inst
        set chain {}
        set cell $inst
        while {1} {
            set input [expr {$cell eq $inst ? "CLK" : "A"}]
            set net [[$cell findITerm $input] getNet]
            if {$net eq "NULL" || [llength [$net getITerms]] != 2} {
                break
            }
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
                break
            }
            set cell [$driver getInst]
            lappend chain $cell
        }
        lappend chains $chain
    }
    if {[llength $roots] != 4} {
        error "found [llength $roots] key profile gates, 4 expected"
    }
    set levels {}
    set depth [tcl::mathfunc::max {*}[lmap chain $chains {llength $chain}]]
    for {set index 0} {$index < $depth} {incr index} {
        lappend levels [lmap chain $chains {
            if {$index >= [llength $chain]} continue
            lindex $chain $index
        }]
    }
    set front $roots
    while {[llength $front]} {
        set next {}
        foreach cell $front {
            set pin [$cell findITerm Y]
            if {$pin eq "NULL"} {
                set pin [$cell findITerm GCLK]
            }
            if {[$pin getNet] eq "NULL"} {
                continue
            }
            foreach load [[$pin getNet] getITerms] {
                set inst [$load getInst]
                if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
                    lappend next $inst
                }
            }
        }
        if {[llength $next]} {
            lappend levels $next
        }
        set front $next
    }
    return $levels
}

# Move the port registers towards the mean, one level of buffers at a time:
# the header, body and result taps later, the key profile gates earlier.
# Threshold voltage swaps keep every footprint and pin shape, so no wire is
# routed again. The pads that the previous form of this step took out had
# to be routed again, and on the tenth pass's top the router held at 55
# violations for passes of ten minutes each. A move is kept only if it
# brings the port registers nearer the mean, leaves the worst setup slack
# and the total hold slack no worse by more than a picosecond, and the
# total setup slack no worse by more than 20 ps, which the timing ECO's
# swaps take back.
set masters {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}
set moves {}
foreach tap {east west} {
    foreach level [tap_levels $tap] {
        lappend moves [list $tap slower $level]
    }
}
foreach level [gate_levels] {
    lappend moves [list gate faster $level]
}
set worst_setup [worst_slack -max]
set total_setup [total_negative_slack -max]
set total_hold [total_negative_slack -min]
set worst_port [lindex [measure] 0]
set worst_excess $::port_excess

# Judge a move by the worst port register, or by the sum of the distances
# beyond 40 ps with the worst no further out
proc better {port} {
    global worst_port worst_excess
    return [expr {$port < $worst_port - 0.2 || ($::port_excess < $worst_excess - 0.1 && $port <= $worst_port + 0.2)}]
}
puts [format "Clock ECO start: port registers %.1f ps from the mean, setup %.1f ps (total %.1f ps), hold total %.1f ps" \
    $worst_port $worst_setup $total_setup $total_hold]
set kept 0
set improved 1
while {$improved && $worst_port > 35.0} {
    set improved 0
    lassign [measure] worst mean over by_tap
    set early [lsort -real -index 1 [lmap tap [dict keys $by_tap] {
        list $tap [tcl::mathfunc::min {*}[dict get $by_tap $tap]]
    }]]
    set order [concat [lmap entry $early {lindex $entry 0}] gate]
    foreach tap $order {
        while {!$improved} {
            set index [lsearch -index 0 $moves $tap]
            if {$index < 0} {
                break
            }
            lassign [lindex $moves $index] tap direction level
            set moves [lreplace $moves $index $index]
            set saved [lmap cell $level {[$cell getMaster] getName}]
            if {![swap_level $level $direction]} {
                continue
            }
            set port [lindex [measure] 0]
            set setup [worst_slack -max]
            set setup_sum [total_negative_slack -max]
            set hold_sum [total_negative_slack -min]
            set text [format "%-6s %-6s %3d buffers: port registers %.1f ps from the mean, setup %.1f ps (total %.1f ps), hold total %.1f ps" \
                $tap $direction [llength $level] $port $setup $setup_sum $hold_sum]
            if {[better $port] && $setup > $worst_setup - 1.0 && $setup_sum > $total_setup - 20.0 \
                && $hold_sum > $total_hold - 1.0} {
                puts $text
                set worst_port $port
                set worst_excess $::port_excess
                set worst_setup [expr {min($worst_setup, $setup)}]
                set total_setup [expr {min($total_setup, $setup_sum)}]
                set total_hold [expr {min($total_hold, $hold_sum)}]
                incr kept
                set improved 1
            } else {
                foreach cell $level master $saved {
                    $cell swapMaster [[ord::get_db] findMaster $master]
                }
                puts "$text, undone"
            }
        }
        if {$improved} {
            break
        }
    }
}

# Move the header, body and result taps later together. The gated key
# profile registers keep the mean later than the port registers, and a move
# of one tap alone takes the other tap's registers further from the mean.
proc try_move {title cells direction} {
    global worst_port worst_excess worst_setup total_setup total_hold
    set saved [lmap cell $cells {[$cell getMaster] getName}]
    if {![swap_level $cells $direction]} {
        return 0
    }
    set port [lindex [measure] 0]
    set setup [worst_slack -max]
    set setup_sum [total_negative_slack -max]
    set hold_sum [total_negative_slack -min]
    set text [format "%-11s %-6s %3d buffers: port registers %.1f ps from the mean (%.1f ps beyond 40 ps), setup %.1f ps (total %.1f ps), hold total %.1f ps" \
        $title $direction [llength $cells] $port $::port_excess $setup $setup_sum $hold_sum]
    if {[better $port] && $setup > $worst_setup - 1.0 && $setup_sum > $total_setup - 20.0 \
        && $hold_sum > $total_hold - 1.0} {
        puts $text
        set worst_port $port
        set worst_excess $::port_excess
        set worst_setup [expr {min($worst_setup, $setup)}]
        set total_setup [expr {min($total_setup, $setup_sum)}]
        set total_hold [expr {min($total_hold, $hold_sum)}]
        return 1
    }
    foreach cell $cells master $saved {
        $cell swapMaster [[ord::get_db] findMaster $master]
    }
    puts "$text, undone"
    return 0
}
set east_levels [tap_levels east]
set west_levels [tap_levels west]
set depth [expr {max([llength $east_levels], [llength $west_levels])}]
for {set index 0} {$index < $depth && $worst_port > 35.0} {incr index} {
    set cells [concat [lindex $east_levels $index] [lindex $west_levels $index]]
    incr kept [try_move "east+west" $cells slower]
}

# Move single leaf buffers last: the one that clocks the port register
# furthest from the mean, later or earlier, until none is left to try
set tried {}
for {set round 0} {$round < 80 && $worst_port > 35.0} {incr round} {
    lassign [measure] worst mean over by_tap
    set ranked [lsort -real -decreasing -index 1 [lmap {name time} $::port_times {
        list $name [expr {abs($time - $mean)}] [expr {$time < $mean ? "slower" : "faster"}]
    }]]
    set moved 0
    foreach entry $ranked {
        lassign $entry name distance direction
        if {$distance <= 35.0} {
            break
        }
        set driver [[[[$block findInst $name] findITerm CLK] getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set leaf [$driver getInst]
        if {![string match BUF* [[$leaf getMaster] getName]] || [dict exists $tried [$leaf getName]/$direction]} {
            continue
        }
        dict set tried [$leaf getName]/$direction 1
        incr kept [try_move "leaf" [list $leaf] $direction]
        set moved 1
        break
    }
    if {!$moved} {
        break
    }
}
puts "Clock ECO: $kept levels kept"
set latencies [tap_latencies $sinks]
report_taps "balanced" $sinks $latencies
report_port_registers "balanced"
report_worst_slack -max
report_worst_slack -min

# Make the swaps on a second copy of the routed database, as the timing
# ECO does, so that no tool holds a stale view of the wires
set routed [odb::dbDatabase_create]
if {[odb::read_db $routed $::env(RESULTS_DIR)/6_final.odb] eq "NULL"} {
    error "cannot read the routed database again"
}
set routed_block [[$routed getChip] getBlock]
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![dict exists $masters $name]} {
        error "the clock ECO added $name"
    }
    if {[dict get $masters $name] ne $master} {
        set copy [$routed_block findInst $name]
        if {$copy eq "NULL"} {
            error "$name is missing from the routed database"
        }
        $copy swapMaster [$routed findMaster $master]
        incr swapped
    }
}
puts "Clock ECO: $swapped clock buffers swapped to another threshold voltage"
odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
