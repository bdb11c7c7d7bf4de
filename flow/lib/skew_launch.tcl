# Launch skew for the leaf select

# Move the clock of each slot's match register gate, and of the slot's free
# match and class registers, up its chain of clock buffers, so that those
# registers are clocked at least LAUNCH_LEAD ps before the mean of the tree
# result registers that they feed. The tree builder delays the gated
# branches towards the memories' insertion delay, and on the global routes
# of trial t17 a slot's match registers were clocked 129 ps after the result
# registers, which took the leaf select 47.6 ps past its 800 ps bound. The
# leaf rows into the match registers had 145 ps or more of setup slack to
# give. Run with propagated clocks and placement parasitics, before hold
# repair.
set launch_block [ord::get_db_block]
set launch_dbu [$launch_block getDbUnitsPerMicron]
set launch_lead $::env(LAUNCH_LEAD)
set launch_relay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

proc launch_arrival {iterm} {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    return [get_property [get_pins $name] arrival_max_rise]
}

# Collect the clock pins below a gate's output, through buffers
proc launch_sinks {iterm} {
    set sinks {}
    set frontier [list [$iterm getNet]]
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            set cell [$load getInst]
            if {[[$cell getMaster] isSequential]} {
                lappend sinks $load
            } elseif {[[$cell getMaster] getType] eq "CORE"} {
                set output [$cell findITerm Y]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }
    return $sinks
}

proc launch_late {sinks capture lead} {
    set launch -1e9
    foreach sink $sinks {
        set launch [expr {max($launch, [launch_arrival $sink])}]
    }
    return [list $launch [expr {$launch - $capture + $lead}]]
}

# Mean clock arrival at the result registers
set capture_sum 0.0
set capture_count 0
foreach pattern $::env(LAUNCH_CAPTURE) {
    foreach cell [get_cells -hierarchical $pattern] {
        if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            continue
        }
        set capture_sum [expr {$capture_sum + [get_property [get_pins [get_full_name $cell]/CLK] arrival_max_rise]}]
        incr capture_count
    }
}
if {!$capture_count} {
    error "launch skew: no register matches LAUNCH_CAPTURE"
}
set capture [expr {$capture_sum / $capture_count}]
puts [format "Launch skew: %d result registers clocked at %.1f ps on average" $capture_count $capture]

# Group the launch clock pins: each gate on its own, and the free registers
# by module and clock net
set groups {}
foreach gate [$launch_block getInsts] {
    if {[string match ICG* [[$gate getMaster] getName]] && [string match $::env(LAUNCH_GATES) [$gate getName]]} {
        dict set groups [$gate getName] [list [list [$gate findITerm CLK]] [launch_sinks [$gate findITerm GCLK]] gate]
    }
}
set launch_registers [expr {[info exists ::env(LAUNCH_REGISTERS)] ? $::env(LAUNCH_REGISTERS) : ""}]
foreach pattern $launch_registers {
    foreach cell [get_cells -hierarchical $pattern] {
        if {![regexp {^(DFF|SDF)} [get_property $cell ref_name]]} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set pin [$inst findITerm CLK]
        set key "[file dirname [$inst getName]] on [[$pin getNet] getName]"
        if {[dict exists $groups $key]} {
            lassign [dict get $groups $key] pins sinks
        } else {
            set pins {}
            set sinks {}
        }
        dict set groups $key [list [concat $pins [list $pin]] [concat $sinks [list $pin]] registers]
    }
}

# Split each free register group off its leaf net into a buffer of its
# own, of the leaf buffer's master, beside the leaf buffer and on the same
# input, so that the leaf's long wire to the group ends at one strong
# driver. The free match and class registers of two compare channels shared
# one leaf net and saw 166 ps of clock slew at the slow corner. A relay
# beside the registers instead took up to 89 ps, and moved up the tree it
# loaded the register tree and made the input registers 20 ps late.
set moved 0
dict for {name group} $groups {
    lassign $group pins sinks kind
    if {$kind ne "registers"} {
        continue
    }
    set leaf_net [[lindex $pins 0] getNet]
    set leaf [$leaf_net getFirstOutput]
    if {$leaf eq "NULL" || [[$leaf getInst] findITerm A] eq "NULL"} {
        puts "Launch skew: $name has no leaf buffer, left as it is"
        continue
    }
    set leaf [$leaf getInst]
    set relay_name "launch_relay_$moved"
    set relay [odb::dbInst_create $launch_block [$leaf getMaster] $relay_name]
    set relay_net [odb::dbNet_create $launch_block "${relay_name}_clock"]
    $relay_net setSigType CLOCK
    [$relay findITerm A] connect [[$leaf findITerm A] getNet]
    [$relay findITerm Y] connect $relay_net
    foreach pin $pins {
        $pin disconnect
        $pin connect $relay_net
    }
    lassign [$leaf getLocation] x y
    $relay setLocation $x $y
    $relay setPlacementStatus PLACED
    incr moved
    puts "Launch skew: $name split off [$leaf_net getName] into $relay_name beside [$leaf getName]"
}
estimate_parasitics -placement

# Give each late gate a clock buffer of its own beside it, so that the wire
# up the chain ends at one buffer input and not at the gate. Gates moved up
# the chain with a bare stub saw up to 151 ps of clock slew. Then move the
# buffer's input up the chain by the time the gate's registers are late.
dict for {name group} $groups {
    lassign $group pins sinks kind
    if {$kind ne "gate"} {
        continue
    }
    lassign [launch_late $sinks $capture $launch_lead] launch late
    if {$late <= 0} {
        puts [format "Launch skew: %s registers at %.1f ps, left as they are" $name $launch]
        continue
    }

    # Put the buffer at the centre of the group's pins
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        lassign [[$pin getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set old_net [[lindex $pins 0] getNet]
    set relay_name "launch_relay_$moved"
    set relay [odb::dbInst_create $launch_block $launch_relay_master $relay_name]
    set relay_net [odb::dbNet_create $launch_block "${relay_name}_clock"]
    $relay_net setSigType CLOCK
    [$relay findITerm A] connect $old_net
    [$relay findITerm Y] connect $relay_net
    foreach pin $pins {
        $pin disconnect
        $pin connect $relay_net
    }
    $relay setLocation [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]
    $relay setPlacementStatus PLACED
    estimate_parasitics -placement
    lassign [launch_late $sinks $capture $launch_lead] launch late

    # Walk up while the buffers are single clock buffers of the chain
    set clock_pin [$relay findITerm A]
    set relay_arrival [launch_arrival $clock_pin]
    set net $old_net
    set target $net
    set gained 0.0
    while {$late > 0} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [llength [$net getBTerms]]} {
            break
        }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL" || [[[$driver getInst] getMaster] isSequential]} {
            break
        }
        set net [$input getNet]
        set gained [expr {$relay_arrival - [launch_arrival $input]}]
        set target $net
        if {$gained >= $late} {
            break
        }
    }
    incr moved
    if {$target eq $old_net} {
        puts [format "Launch skew: %s registers at %.1f ps behind %s, no buffer above it to skip" $name $launch $relay_name]
        continue
    }
    $clock_pin disconnect
    $clock_pin connect $target

    # Remove the buffers that now drive nothing
    while {[llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]]} {
        set buffer [[$old_net getFirstOutput] getInst]
        set input_net [[$buffer findITerm A] getNet]
        puts "Launch skew: [$buffer getName] drives nothing now, removed"
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $old_net
        set old_net $input_net
    }
    puts [format "Launch skew: %s registers at %.1f ps behind %s, %.1f ps late; its input moved to %s, about %.1f ps earlier" \
        $name $launch $relay_name $late [$target getName] $gained]
}
puts "Launch skew: $moved groups given a clock buffer of their own"
estimate_parasitics -placement
