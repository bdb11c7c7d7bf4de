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


# Read a partition's clock insertion, in ps, from the min_clock_tree_path
# arc of its clk pin in its slow Liberty view
proc partition_insertion {master} {
    foreach path $::env(SLOW_LIB_FILES) {
        if {[file tail $path] ne "${master}_slow.lib"} {
            continue
        }
        set handle [open $path]
        set text [read $handle]
        close $handle
        set pattern {pin\("clk"\)[^\}]*\{[^\}]*\{[^\}]*min_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
        if {![regexp $pattern $text -> insertion]} {
            error "$path has no min_clock_tree_path on clk"
        }
        return $insertion
    }
    error "no slow Liberty view of $master in SLOW_LIB_FILES"
}

# Set each tap's offset from the register target, in ps. The merge is
# clocked 60 ps early, because its command_done output leaves it through
# about 450 ps of its own arc. The north-west tap is clocked 20 ps late, an
# offset from the passes in which it clocked part of the key crossbar; it
# now holds one register. WEST_TAP_OFFSET moves the west column for a
# trial. The trees are
# clocked early by their own insertion, so that their input registers are
# clocked with the top's registers. Balanced at their pins, the trees'
# lookup registers were clocked 357 ps after the top's lookup bus
# registers, and the top's hold repair put five delay cells (about 600 ps
# at SS) on each lookup bus bit, which the bus's setup could not afford.
proc tap_offsets {} {
    set tree [expr {-[partition_insertion acl_tree]}]
    set west [expr {[info exists ::env(WEST_TAP_OFFSET)] ? $::env(WEST_TAP_OFFSET) : 0.0}]
    return [dict create merge -60.0 north_west 20.0 trees_west $tree trees_east $tree west $west]
}
