# plaster_acl clock tap latencies

# Name the trunk buffer that a clock pin hangs from, walking up through the
# tree builder's buffers. Registers behind a clock gate get the gate's name.
proc trunk_tap {pin} {
    while {1} {
        set net [$pin getNet]
        if {$net eq "NULL"} {
            return ""
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set cell [$driver getInst]
        set name [$cell getName]
        if {[string match clk_trunk_* $name]} {
            return [string range $name 10 end]
        }
        if {[string match ICG* [[$cell getMaster] getName]]} {
            return gate
        }
        set pin [$cell findITerm A]
        if {$pin eq "NULL"} {
            return ""
        }
    }
}

# Read the latest rising clock arrival at a pin, in ps, for each corner
proc clock_arrivals {pin} {
    set arrivals {}
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} {
            dict set arrivals $corner [expr {[$path arrival] * 1e12}]
        }
    }
    $paths finish
    return $arrivals
}

# Collect the clk sinks of every tap: the register clock pins and the
# partition clock pins. The spare flops' own branch is left out of the
# balance.
proc tap_sinks {} {
    set sinks {}
    set pins [all_registers -clock clk -clock_pins]
    foreach partition {u_tree0 u_tree1 u_tree2 u_tree3 u_merge} {
        lappend pins [get_pins $partition/clk]
    }
    foreach pin [lsort -unique $pins] {
        if {[string match spare_* [get_full_name $pin]]} {
            continue
        }
        set tap [trunk_tap [sta::sta_to_db_pin $pin]]
        if {$tap eq ""} {
            error "clock pin [get_full_name $pin] hangs from no trunk tap"
        }
        dict lappend sinks $tap $pin
    }
    return $sinks
}

# Average the arrivals of each tap's sinks, per corner
proc tap_latencies {sinks} {
    sta::find_timing
    set latencies {}
    dict for {tap pins} $sinks {
        set times {}
        foreach pin $pins {
            dict for {corner time} [clock_arrivals $pin] {
                dict lappend times $corner $time
            }
        }
        dict for {corner values} $times {
            dict set latencies $tap $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $latencies
}

proc report_taps {title sinks latencies} {
    puts "== clock latency by tap, $title"
    puts [format "%-13s %6s %9s %9s" tap sinks slow_ps fast_ps]
    foreach tap [lsort [dict keys $sinks]] {
        puts [format "%-13s %6d %9.1f %9.1f" $tap [llength [dict get $sinks $tap]] \
            [dict get $latencies $tap slow] [dict get $latencies $tap fast]]
    }
}

