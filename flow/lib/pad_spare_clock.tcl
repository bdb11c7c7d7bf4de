# Spare flop clock branch padding

# Delay each spare flop branch to the mean clock arrival of the functional
# flops of its clock at the slow corner. The tree builder balances the
# branch only coarsely: on the merge its spare flops were clocked 61 ps
# before the mean, which failed the port register skew limit. Sign-off
# counts the spare flops among the port registers, and a metal-only
# revision may use them as functional flops.
proc spare_pad_arrival {pin corner} {
    set arrival ""
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> path_corner]
            && $path_corner eq $corner} {
            set arrival [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $arrival
}

proc spare_pad_means {clock corner} {
    set functional {}
    set spare {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set inst [[sta::sta_to_db_pin $pin] getInst]
        if {[[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} {
            continue
        }
        set arrival [spare_pad_arrival $pin $corner]
        if {$arrival eq ""} {
            continue
        }
        if {[string match spare_* [$inst getName]]} {
            lappend spare $arrival
        } else {
            lappend functional $arrival
        }
    }
    if {![llength $functional] || ![llength $spare]} {
        error "clock $clock has [llength $functional] functional and [llength $spare] spare flops with an arrival"
    }
    return [list [expr {[tcl::mathop::+ {*}$functional] / [llength $functional]}] \
        [expr {[tcl::mathop::+ {*}$spare] / [llength $spare]}]]
}

set pad_block [ord::get_db_block]
set pad_dbu [$pad_block getDbUnitsPerMicron]
set pad_corner slow
foreach buffer [$pad_block getInsts] {
    if {![regexp {^clock_spares_(.+)_buffer$} [$buffer getName] -> port]} {
        continue
    }
    set clock {}
    foreach candidate [all_clocks] {
        foreach source [get_property $candidate sources] {
            if {[get_full_name $source] eq $port} {
                lappend clock $candidate
            }
        }
    }
    if {[llength $clock] != 1} {
        error "clock port $port of [$buffer getName] carries [llength $clock] clocks"
    }
    # Start from 16 ps a buffer, then use what the last round gained
    set added 0
    set step 16.0
    set count 0
    set previous ""
    for {set round 1} {$round <= 5} {incr round} {
        sta::find_timing
        lassign [spare_pad_means $clock $pad_corner] functional_mean spare_mean
        set short [expr {$functional_mean - $spare_mean}]
        puts [format "Spare flops of %s: mean clock arrival %.1f ps, functional flops %.1f ps" \
            $port $spare_mean $functional_mean]
        if {$round == 5} {
            break
        }
        if {$previous ne "" && $count > 0} {
            set step [expr {min(max(($spare_mean - $previous) / $count, 4.0), 30.0)}]
        }
        set previous $spare_mean
        set count [expr {int(round($short / $step))}]
        if {$count <= 0} {
            break
        }

        # Insert the pad buffers at the branch buffer; legalisation follows
        lassign [$buffer getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            incr added
            set name clock_spares_${port}_pad_$added
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list [$buffer getName]/A] \
                -location [list [expr {$x / double($pad_dbu)}] [expr {$y / double($pad_dbu)}]] \
                -buffer_name $name -net_name $name
        }
        puts "Round $round: $count buffers ahead of the spare flops of $port"
        estimate_parasitics -placement
    }
    if {$count < 0} {
        puts [format "Spare flops of %s stay %.1f ps after the functional flops" $port [expr {-$short}]]
    }
}
