# Spare cell check

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set area_percent 2.0
set reach_limit 30.0
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc note {message} {
    puts "ok: $message"
}

# Read the database with the slow Liberty and its own constraints
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
if {[file exists $::env(RESULTS_DIR)/$stage.sdc]} {
    read_sdc $::env(RESULTS_DIR)/$stage.sdc
} else {
    read_sdc $::env(SDC_FILE)
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)
puts "Checking the spare cells of $design at $stage"

# Sort the standard cells. Spares are named spare_*, and physical-only
# cells (taps, fillers, decaps) count neither as logic nor as spares.
set logic_types {CORE CORE_TIEHIGH CORE_TIELOW}
set logic {}
set spare_gates {}
set spare_flops {}
set spare_ties {}
set logic_area 0.0
set spare_area 0.0
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni $logic_types} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![string match spare_* [$inst getName]]} {
        lappend logic $inst
        set logic_area [expr {$logic_area + $area}]
        continue
    }
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        fail "spare [$inst getName] is not placed"
    }
    dict incr masters [$master getName]
    if {[$master getType] ne "CORE"} {
        lappend spare_ties $inst
    } elseif {[$master isSequential]} {
        lappend spare_flops $inst
        set spare_area [expr {$spare_area + $area}]
    } else {
        lappend spare_gates $inst
        set spare_area [expr {$spare_area + $area}]
    }
}

# Count by master
puts [format "%-24s %6s" master count]
foreach name [lsort [dict keys $masters]] {
    puts [format "%-24s %6d" $name [dict get $masters $name]]
}
puts [format "spares: %d gates, %d flops, %d ties" \
    [llength $spare_gates] [llength $spare_flops] [llength $spare_ties]]
if {![llength $spare_gates]} {
    fail "no spare gate in $design"
}
if {![llength $spare_flops]} {
    fail "no spare flop in $design"
}

# Compare the spare area with the logic it serves
set area_needed [expr {$logic_area * $area_percent / 100.0}]
set share [expr {$logic_area > 0 ? 100.0 * $spare_area / $logic_area : 0.0}]
set line [format "spare area %.2f um2 is %.2f%% of %.2f um2 of standard cells (at least %.2f um2)" \
    $spare_area $share $logic_area $area_needed]
if {$spare_area < $area_needed} {
    fail $line
} else {
    note $line
}

# Bucket the spares on a 10 um grid for the nearest-spare search
set bucket [expr {10.0 * $dbu}]
proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
proc fill_buckets {insts size} {
    set buckets {}
    foreach inst $insts {
        lassign [center $inst] x y
        dict lappend buckets "[expr {int(floor($x / $size))}],[expr {int(floor($y / $size))}]" [list $x $y]
    }
    return $buckets
}

# Search rings of buckets outward until no unseen bucket can hold a nearer spare
proc nearest {buckets size x y rings} {
    set column [expr {int(floor($x / $size))}]
    set row [expr {int(floor($y / $size))}]
    set best -1.0
    for {set ring 0} {$ring <= $rings} {incr ring} {
        for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
            for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
                if {abs($i - $column) != $ring && abs($j - $row) != $ring} {
                    continue
                }
                if {![dict exists $buckets "$i,$j"]} {
                    continue
                }
                foreach point [dict get $buckets "$i,$j"] {
                    lassign $point px py
                    set distance [expr {hypot($px - $x, $py - $y)}]
                    if {$best < 0 || $distance < $best} {
                        set best $distance
                    }
                }
            }
        }
        if {$best >= 0 && $best <= $ring * $size} {
            break
        }
    }
    return $best
}

# Measure the reach from every logic cell to its nearest spare gate and flop
set die [$block getDieArea]
set rings [expr {int(ceil(max([$die dx], [$die dy]) / $bucket)) + 1}]
foreach kind {gate flop} insts [list $spare_gates $spare_flops] {
    if {![llength $insts]} {
        continue
    }
    set buckets [fill_buckets $insts $bucket]
    set worst 0.0
    set worst_cell ""
    set beyond 0
    foreach inst $logic {
        lassign [center $inst] x y
        set distance [expr {[nearest $buckets $bucket $x $y $rings] / $dbu}]
        if {$distance > $reach_limit} {
            incr beyond
        }
        if {$distance > $worst} {
            set worst $distance
            set worst_cell [$inst getName]
        }
    }
    set line [format "largest distance to a spare %s is %.2f um (limit %.1f um), from %s" \
        $kind $worst $reach_limit $worst_cell]
    if {$beyond} {
        fail "$line, and $beyond cells lie beyond the limit"
    } else {
        note $line
    }
}

# Count the majority gates and inverters beside the compare logic, at the
# middle of the cells that feed the SPARE_BESIDE registers
set beside [expr {[info exists ::env(SPARE_BESIDE)] ? $::env(SPARE_BESIDE) : {}}]
set comparators [expr {[info exists ::env(SPARE_COMPARATORS)] ? $::env(SPARE_COMPARATORS) : 0}]
set beside_limit 10.0
if {[llength $beside]} {
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
            continue
        }
        foreach pattern $beside {
            if {[string match $pattern [$inst getName]]} {
                lappend pins [sta::find_pin "[$inst getName]/D"]
                break
            }
        }
    }
    set cone {}
    if {[llength $pins]} {
        foreach cell [get_fanin -to $pins -flat -only_cells] {
            set inst [$block findInst [get_full_name $cell]]
            if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
                lappend cone $inst
            }
        }
    }
    if {![llength $cone]} {
        fail "SPARE_BESIDE {$beside} finds no logic before its registers"
    } else {
        set sum_x 0.0
        set sum_y 0.0
        foreach inst $cone {
            lassign [center $inst] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
        }
        set mid_x [expr {$sum_x / [llength $cone]}]
        set mid_y [expr {$sum_y / [llength $cone]}]
        set near {}
        foreach inst [concat $spare_gates $spare_flops] {
            lassign [center $inst] x y
            if {hypot($x - $mid_x, $y - $mid_y) <= $beside_limit * $dbu} {
                dict incr near [regsub {_ASAP7_75t_.*} [[$inst getMaster] getName] {}]
            }
        }
        foreach cell {MAJx2 INVx2 SDFHx1} needed [list $comparators $comparators 1] {
            set count [expr {[dict exists $near $cell] ? [dict get $near $cell] : 0}]
            set line [format "%d spare %s within %.1f um of the %d cells before %s at (%.1f, %.1f) um, %d needed" \
                $count $cell $beside_limit [llength $cone] $beside \
                [expr {$mid_x / $dbu}] [expr {$mid_y / $dbu}] $needed]
            if {$count < $needed} {
                fail $line
            } else {
                note $line
            }
        }
    }
}

# Find what drives a net, through buffers and inverter pairs
proc is_repeater {master} {
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        return 0
    }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        if {[$mterm getIoType] eq "INPUT"} {
            incr inputs
        } elseif {[$mterm getIoType] eq "OUTPUT"} {
            incr outputs
        }
    }
    return [expr {$inputs == 1 && $outputs == 1}]
}
proc single_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc single_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}
proc is_tied {net} {
    if {$net eq "NULL"} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
        return 0
    }
    return [expr {[[[$driver getInst] getMaster] getType] in {CORE_TIEHIGH CORE_TIELOW}}]
}
# A chain net links one spare's output to the next spare's input in the
# same cluster, so that every spare pin has its via in A0
proc is_spare_chain {net} {
    if {$net eq "NULL" || ![regexp {^spare_(.+)_chain_[0-9]+$} [$net getName] -> cluster]} {
        return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match "spare_${cluster}_*" [[$driver getInst] getName]]} {
        return 0
    }
    if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 2} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![string match "spare_${cluster}_*" [[$iterm getInst] getName]]} {
            return 0
        }
    }
    return 1
}
proc reaches_port {net port} {
    set inversions 0
    for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return [expr {$inversions % 2 == 0}]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return 0
        }
        set inst [$driver getInst]
        if {![is_repeater [$inst getMaster]]} {
            return 0
        }
        if {[string match INV* [[$inst getMaster] getName]]} {
            incr inversions
        }
        set input [single_input $inst]
        if {$input eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

# Check that every spare gate input is tied or on its cluster's chain, and
# that every output is free or drives its cluster's chain
set open_inputs {}
set used_outputs {}
foreach inst $spare_gates {
    foreach iterm [$inst getITerms] {
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isInputSignal] && ![is_tied [$iterm getNet]] && ![is_spare_chain [$iterm getNet]]} {
            lappend open_inputs $name
        }
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![is_spare_chain [$iterm getNet]]} {
            set net [$iterm getNet]
            if {[llength [$net getBTerms]] || [llength [$net getITerms]] > 1} {
                lappend used_outputs $name
            }
        }
    }
}

# Check the supplies, which global_connect skips on a dont_touch instance
set unpowered {}
foreach inst [concat $spare_gates $spare_flops $spare_ties] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            lappend unpowered "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
if {[llength $unpowered]} {
    fail "[llength $unpowered] spare supply pins off their supply net: [lrange $unpowered 0 9]"
}

# Check the flops: D tied or on the chain, SE on scan_en, CLK on a clock
set on_port 0
set on_leaf 0
foreach inst $spare_flops {
    set name [$inst getName]
    if {![is_tied [[$inst findITerm D] getNet]] && ![is_spare_chain [[$inst findITerm D] getNet]]} {
        lappend open_inputs $name/D
    }
    if {![reaches_port [[$inst findITerm SE] getNet] scan_en]} {
        fail "spare flop $name has SE off the scan_en net"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clocks [get_property [sta::find_pin $name/CLK] clocks]
    if {$clock_net eq "NULL" || ![llength $clocks]} {
        fail "spare flop $name has no clock at CLK"
        continue
    }
    if {[llength [$clock_net getBTerms]]} {
        incr on_port
    } else {
        incr on_leaf
    }
}
if {[llength $open_inputs]} {
    fail "[llength $open_inputs] spare inputs not tied: [lrange $open_inputs 0 9]"
} else {
    note "every input of [llength $spare_gates] spare gates and D of [llength $spare_flops] spare flops tied or on their cluster's chain"
}
if {[llength $used_outputs]} {
    fail "[llength $used_outputs] spare outputs drive logic: [lrange $used_outputs 0 9]"
}
note "spare flops clocked: $on_leaf from a clock tree leaf, $on_port from the clock port net"

# Walk each chain from scan_in to scan_out, through repeaters
set chained {}
foreach entry $::env(SCAN_CHAINS) {
    lassign [split $entry :] clock index
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
        fail "chain $index has no scan_in\[$index\] net"
        continue
    }
    set net [$scan_in getNet]
    set length 0
    set end ""
    while {$end eq ""} {
        set stages {}
        set frontier [list $net]
        set seen {}
        while {[llength $frontier]} {
            set current [lindex $frontier 0]
            set frontier [lrange $frontier 1 end]
            if {[dict exists $seen $current]} {
                continue
            }
            dict set seen $current 1
            foreach bterm [$current getBTerms] {
                if {[$bterm getName] eq "scan_out\[$index\]"} {
                    lappend stages $bterm
                }
            }
            foreach iterm [$current getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [$inst getMaster]
                if {[$master isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
                    lappend stages $inst
                } elseif {[is_repeater $master]} {
                    set output [single_output $inst]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend frontier [$output getNet]
                    }
                }
            }
        }
        if {[llength $stages] != 1} {
            set end "net [$net getName] with [llength $stages] next stages"
            break
        }
        set stage_object [lindex $stages 0]
        if {[string match *dbBTerm* $stage_object]} {
            set end [$stage_object getName]
            break
        }
        if {[dict exists $chained [$stage_object getName]]} {
            set end "a loop at [$stage_object getName]"
            break
        }
        dict set chained [$stage_object getName] $index
        incr length
        set output [single_output $stage_object]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            set end "[$stage_object getName] with no output net"
            break
        }
        set net [$output getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index from scan_in\[$index\] ends at $end"
    } else {
        puts "chain $index on $clock: $length flops"
    }
}
set unchained {}
foreach inst $spare_flops {
    if {![dict exists $chained [$inst getName]]} {
        lappend unchained [$inst getName]
    }
}
if {[llength $unchained]} {
    fail "[llength $unchained] spare flops on no scan chain: [lrange $unchained 0 9]"
} else {
    note "every spare flop on a scan chain with SE on scan_en"
}

if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] spare cell problems in $design at $stage"
    exit 1
}
puts "CHECK PASS: spare cells of $design at $stage"
