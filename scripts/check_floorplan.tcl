# Floorplan and scan check

# List the targets of each partition. Aspect is width over height, pins are listed
# by die edge, and east_of names pin groups whose mean x must lie east of
# another group's.
set targets {
    acl_tree {
        utilization 52
        aspect {1.8 2.2}
        pins {
            north {clk rst_n tree_id* lookup_* tree_result*}
            south {scan_*}
        }
        east_of {{tree_result* lookup_*}}
        chains 2
    }
    acl_merge {
        utilization 46
        aspect {1.8 2.2}
        pins {
            west {tree*_result*}
            north {clk rst_n side_* command_valid command_kind* command_address* command_data* command_done read_*}
            east {result_*}
            south {scan_*}
        }
        east_of {{command_done side_*} {result_* tree*_result*}}
        chains 2
    }
}

set design $::env(DESIGN_NAME)
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}
proc note {message} {
    puts "ok: $message"
}
if {![dict exists $targets $design]} {
    puts "CHECK FAIL: no floorplan targets for $design"
    exit 1
}
set target [dict get $targets $design]
puts "Checking the floorplan of $design at $stage"

# Read the specification's routing layers
set limits_file $::env(PROJECT_DIR)/signoff/$design.limits.toml
set handle [open $limits_file]
set limits [read $handle]
close $handle
if {![regexp -line {^\s*top_layer\s*=\s*"(\w+)"} $limits -> top_layer] ||
    ![regexp -line {^\s*top_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
    puts "CHECK FAIL: no routing layers in $limits_file"
    exit 1
}
if {$::env(MAX_ROUTING_LAYER) ne $top_layer} {
    fail "MAX_ROUTING_LAYER is $::env(MAX_ROUTING_LAYER), the specification's top layer is $top_layer"
} else {
    note "top routing layer $top_layer"
}

# Compare the flow settings with the targets
if {$::env(CORE_UTILIZATION) != [dict get $target utilization]} {
    fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the target is [dict get $target utilization]"
}

# Measure the starting utilization before placement
set start [odb::dbDatabase_create]
odb::read_db $start $::env(RESULTS_DIR)/2_1_floorplan.odb
set start_block [[$start getChip] getBlock]
set dbu [$start_block getDbUnitsPerMicron]
set area 0.0
foreach inst [$start_block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_WELLTAP ENDCAP_PRE ENDCAP_POST ENDCAP}} {
        continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
}
set start_core [$start_block getCoreArea]
set start_utilization [expr {100.0 * $area / ([$start_core dx] * double([$start_core dy]))}]
set goal [dict get $target utilization]
if {$start_utilization < $goal - 2 || $start_utilization > $goal + 1} {
    fail [format "starting utilization %.1f%%, the target is %d%%" $start_utilization $goal]
} else {
    note [format "starting utilization %.1f%%" $start_utilization]
}

# Read the placed design
read_db $::env(RESULTS_DIR)/$stage.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Check the outline
set aspect [expr {double([$core dx]) / [$core dy]}]
lassign [dict get $target aspect] aspect_low aspect_high
if {$aspect < $aspect_low || $aspect > $aspect_high} {
    fail [format "core is %.1f by %.1f um, aspect %.2f" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $aspect]
} else {
    note [format "core %.1f by %.1f um, long edges north and south" [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}]]
}

# Check macro orientation, channels and edges
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $dbu)}]
set channel [expr {round(6.0 * $dbu)}]
set sliver [expr {2 * $halo_x}]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY}} {
        fail "macro $name is $orient; fakeram pins are on M4 and need R0 or MY"
        continue
    }

    # Find the pin edge, west in R0 and east in MY
    if {$orient eq "R0"} {
        set front_x0 [expr {[$box xMin] - $channel}]
        set front_x1 [$box xMin]
    } else {
        set front_x0 [$box xMax]
        set front_x1 [expr {[$box xMax] + $channel}]
    }
    if {$front_x0 < [$core xMin] || $front_x1 > [$core xMax]} {
        fail "macro $name faces the core edge with its pins"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set o [$other getBBox]
        if {[$o xMin] < $front_x1 && $front_x0 < [$o xMax] && [$o yMin] < [$box yMax] && [$box yMin] < [$o yMax]} {
            fail "macro $name faces [$other getName] across less than 6 um"
        }
    }

    # Refuse a sliver of rows between a macro and the core edge
    foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
                     [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
        if {$gap > 0 && $gap < $sliver} {
            fail [format "macro %s stands %.2f um off a core edge" $name [expr {$gap / double($dbu)}]]
        }
    }
}
note "[llength $macros] macros checked for orientation, channels and edges"

# Check the keep-outs around the macros
set intrusions 0
foreach inst $macros {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $halo_x + 1}]
    set x1 [expr {[$box xMax] + $halo_x - 1}]
    set y0 [expr {[$box yMin] - $halo_y + 1}]
    set y1 [expr {[$box yMax] + $halo_y - 1}]
    foreach row [$block getRows] {
        set r [$row getBBox]
        if {[$r xMin] < $x1 && $x0 < [$r xMax] && [$r yMin] < $y1 && $y0 < [$r yMax]} {
            incr intrusions
            fail "row [$row getName] enters the keep-out of [$inst getName]"
            break
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set c [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        if {[$c xMin] < [$box xMax] + $halo_x - 1 && [$box xMin] - $halo_x + 1 < [$c xMax] &&
            [$c yMin] < [$box yMax] + $halo_y - 1 && [$box yMin] - $halo_y + 1 < [$c yMax]} {
            incr intrusions
            if {$intrusions <= 10} {
                fail "cell [$inst getName] stands in the keep-out of [$macro getName]"
            }
        }
    }
}
if {!$intrusions} {
    note "keep-outs of [expr {$halo_x / double($dbu)}] by [expr {$halo_y / double($dbu)}] um clear"
}

# Check pin sides and layers
proc edge_of {bterm die} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box yMax] == [$die yMax]} { return north }
    if {[$box yMin] == [$die yMin]} { return south }
    if {[$box xMin] == [$die xMin]} { return west }
    if {[$box xMax] == [$die xMax]} { return east }
    return inside
}
set top_level [[[ord::get_db_tech] findLayer $top_layer] getRoutingLevel]
set pin_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr pin_count
    if {![llength [$bterm getBPins]] || [[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
        fail "pin $name is not placed"
        continue
    }
    set edge [edge_of $bterm $die]
    set wanted ""
    dict for {side patterns} [dict get $target pins] {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set wanted $side
            }
        }
    }
    if {$wanted eq ""} {
        fail "pin $name has no side in the targets"
    } elseif {$edge ne $wanted} {
        fail "pin $name is on the $edge edge, the target is $wanted"
    }
    foreach box [[lindex [$bterm getBPins] 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
            fail "pin $name is on [[$box getTechLayer] getName], above $top_layer"
        }
    }
}
proc mean_x {block pattern} {
    set sum 0.0
    set count 0
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]] && [llength [$bterm getBPins]]} {
            set box [[lindex [$bterm getBPins] 0] getBBox]
            set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
            incr count
        }
    }
    return [expr {$count ? $sum / $count : "none"}]
}
foreach pair [dict get $target east_of] {
    lassign $pair east west
    set east_x [mean_x $block $east]
    set west_x [mean_x $block $west]
    if {$east_x eq "none" || $west_x eq "none" || $east_x <= $west_x} {
        fail "pins $east are not east of $west"
    }
}
note "$pin_count signal pins on their edges"

# Check the supply pin layer
foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers {}
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                dict incr layers [[$box getTechLayer] getName]
            }
        }
    }
    if {[dict keys $layers] ne [list $top_supply_layer]} {
        fail "$net pins on {[dict keys $layers]}, the target is $top_supply_layer"
    } else {
        note "$net pins on $top_supply_layer ([dict get $layers $top_supply_layer] shapes)"
    }
}

# Trace each scan chain through any buffers
proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}
proc reached_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list si $inst]
        } elseif {[is_buffer $inst]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend found {*}[reached_loads [$output getNet]]
                }
            }
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend found [list port [$bterm getName]]
        }
    }
    return $found
}
proc driving_port {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_buffer $driver]} {
            return ""
        }
        set net ""
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
        if {$net eq "" || $net eq "NULL"} {
            return ""
        }
    }
    return ""
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        lappend scan_flops $inst
        set enable [[$inst findITerm SE] getNet]
        if {$enable eq "NULL" || [driving_port $enable] ne "scan_en"} {
            fail "scan flop [$inst getName] has SE off scan_en"
        }
    } elseif {[string match DFF* $master]} {
        lappend plain_flops [$inst getName]
    }
}
foreach name $plain_flops {
    if {![string match *u_sync_* $name]} {
        fail "flop $name is not a scan flop"
    }
}

set on_chain [dict create]
set chains 0
set lengths {}
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        continue
    }
    set net [$bterm getNet]
    set length 0
    set end ""
    while {$net ne "NULL" && $length <= [llength $scan_flops]} {
        set loads [reached_loads $net]
        set next [lsearch -all -inline -index 0 $loads si]
        set ports [lsearch -all -inline -index 0 $loads port]
        if {[llength $next] == 0 && [llength $ports] == 1} {
            set end [lindex $ports 0 1]
            break
        }
        if {[llength $next] != 1} {
            fail "chain $index branches or breaks after $length flops"
            break
        }
        set inst [lindex $next 0 1]
        if {[dict exists $on_chain [$inst getName]]} {
            fail "chain $index meets [$inst getName] twice"
            break
        }
        dict set on_chain [$inst getName] $index
        incr length
        set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index from scan_in\[$index\] ends at '$end'"
        continue
    }
    incr chains
    lappend lengths $length
    note "chain $index: $length flops to $end"
}
if {$chains != [dict get $target chains]} {
    fail "$chains scan chains, the target is [dict get $target chains]"
}
if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] of [llength $scan_flops] scan flops are on no chain"
}
if {[llength $lengths] > 1 && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    fail "chain lengths {$lengths} are not balanced"
}

if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] floorplan or scan problems in $design"
    exit 1
}
puts "CHECK PASS: floorplan and scan of $design"
