# Scan chain stitching

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Read the chains of each clock (SCAN_CHAINS, clock:index)
set chains {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock index
    dict lappend chains $clock $index
}

# Group the scan flops by the clock at their CLK pin
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clocks [get_property [sta::find_pin "[$inst getName]/CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "scan flop [$inst getName] sees [llength $clocks] clocks"
    }
    set clock [get_name [lindex $clocks 0]]
    if {![dict exists $chains $clock]} {
        error "scan flop [$inst getName] is on clock $clock, which has no chain"
    }
    dict lappend flops $clock $inst
}

# Order the flops along a serpentine of upright strips, so that each chain
# takes a compact part of the block and ends near the south edge
set strip [expr {20.0 * $dbu}]
proc serpentine_key {inst strip} {
    lassign [$inst getLocation] x y
    set column [expr {int($x / $strip)}]
    if {$column % 2} {
        set y [expr {-$y}]
    }
    return [list $column $y $x]
}

# Move the flop nearest the end of a list that suits a chain end there:
# an ungated flop that takes an input port, else any ungated flop
proc is_ungated {inst} {
    set net [[$inst findITerm CLK] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}
proc takes_port {inst} {
    set net [[$inst findITerm D] getNet]
    return [expr {$net ne "NULL" && [llength [$net getBTerms]] > 0}]
}
proc move_end {members} {
    foreach rule {{is_ungated takes_port} {is_ungated}} {
        for {set i [expr {[llength $members] - 1}]} {$i >= 0} {incr i -1} {
            set inst [lindex $members $i]
            set suits 1
            foreach test $rule {
                if {![$test $inst]} {
                    set suits 0
                }
            }
            if {$suits} {
                return [linsert [lreplace $members $i $i] end $inst]
            }
        }
    }
    return $members
}

dict for {clock indices} $chains {
    if {![dict exists $flops $clock]} {
        error "no scan flop on clock $clock"
    }
    set keyed {}
    foreach inst [dict get $flops $clock] {
        lappend keyed [list {*}[serpentine_key $inst $strip] $inst]
    }
    set ordered {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $keyed]]] {
        lappend ordered [lindex $item 3]
    }

    set count [llength $ordered]
    set chain_count [llength $indices]
    set position 0
    foreach index [lsort -integer $indices] {
        set first [expr {$position * $count / $chain_count}]
        set last [expr {($position + 1) * $count / $chain_count - 1}]
        set members [lrange $ordered $first $last]

        # Start and end the chain on input port registers of the ungated
        # clock. A chain's end flops become port registers, which must lie
        # within 50 ps of the mean clock arrival, and a stage-4 register on a
        # gated branch ran 60 ps early there in the ninth pass.
        set members [move_end [lreverse $members]]
        set members [move_end [lreverse $members]]

        # Start at the scan input
        set scan_in [$block findBTerm "scan_in\[$index\]"]
        if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
            error "chain $index has no scan_in\[$index\] port"
        }
        set previous [$scan_in getNet]

        # Feed each flop from the QN before it, so every stage inverts
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                set net [odb::dbNet_create $block "[$inst getName]_scan"]
                $output connect $net
            }
            set previous [$output getNet]
        }

        # End at the scan output, in place of its tie-off
        set scan_out [$block findBTerm "scan_out\[$index\]"]
        if {$scan_out eq "NULL"} {
            error "chain $index has no scan_out\[$index\] port"
        }
        set tie_net [$scan_out getNet]
        $scan_out disconnect
        $scan_out connect $previous
        if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
            set loads 0
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                foreach iterm [$tie_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tie_net
            }
        }
        puts "Scan chain $index on $clock: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
        incr position
    }
}
