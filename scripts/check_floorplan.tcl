# Floorplan and scan check

# List the targets of each level. Aspect is width over height, pins are listed
# by die edge, and east_of names pin groups whose mean x must lie east of
# another group's. The top has no utilization target. It lists the
# orientation of each partition, the widest channel between partitions and
# the chains that pass through each partition.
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
    plaster_acl {
        aspect {1.8 2.2}
        pins {
            west {hdr_* body_in*}
            east {res_* body_out*}
            north {ahb_* hclk hresetn clk rst_n}
            south {scan_*}
        }
        east_of {{res_* hdr_*} {body_out* body_in*}}
        partitions {u_tree0 MX u_tree1 R0 u_tree2 MX u_tree3 R0 u_merge R0}
        channel_max 12.0
        chains 3
        partition_chains {u_tree0 {0 1} u_tree1 {2 3} u_tree2 {4 5} u_tree3 {6 7} u_merge {8 9}}
        plain_flops {*u_sync_* *u_reset_sync_*}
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
if {[dict exists $target utilization] && $::env(CORE_UTILIZATION) != [dict get $target utilization]} {
    fail "CORE_UTILIZATION is $::env(CORE_UTILIZATION), the target is [dict get $target utilization]"
}

# Measure the starting utilization before placement
if {[dict exists $target utilization]} {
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
if {![dict exists $target partitions]} {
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
} else {
    # Check each partition's orientation
    set placed {}
    dict for {name orient} [dict get $target partitions] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            fail "no partition $name"
            continue
        }
        if {[$inst getOrient] ne $orient} {
            fail "partition $name is [$inst getOrient], the target is $orient"
        }
        lappend placed $inst
    }

    # Measure the channel between each pair of facing partitions
    set channel_max [expr {round([dict get $target channel_max] * $dbu)}]
    set channels 0
    foreach first $placed {
        foreach second $placed {
            if {[string compare [$first getName] [$second getName]] >= 0} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
            set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
            if {$gap_x >= 0 && $gap_y < 0} {
                set gap $gap_x
            } elseif {$gap_y >= 0 && $gap_x < 0} {
                set gap $gap_y
            } else {
                continue
            }
            set between 0
            foreach other $placed {
                if {$other eq $first || $other eq $second} {
                    continue
                }
                set o [$other getBBox]
                if {[$o xMin] < max([$a xMax], [$b xMax]) && min([$a xMin], [$b xMin]) < [$o xMax] &&
                    [$o yMin] < max([$a yMax], [$b yMax]) && min([$a yMin], [$b yMin]) < [$o yMax] &&
                    (($gap_x >= 0 && [$o xMin] >= min([$a xMax], [$b xMax]) && [$o xMax] <= max([$a xMin], [$b xMin])) ||
                     ($gap_y >= 0 && [$o yMin] >= min([$a yMax], [$b yMax]) && [$o yMax] <= max([$a yMin], [$b yMin])))} {
                    set between 1
                }
            }
            if {$between} {
                continue
            }
            incr channels
            if {$gap > $channel_max} {
                fail [format "channel of %.3f um between %s and %s" [expr {$gap / double($dbu)}] [$first getName] [$second getName]]
            }
        }
    }

    # Check that the merge faces the middle channel and clk the clock channel
    set upper [[$block findInst u_tree0] getBBox]
    set lower [[$block findInst u_tree1] getBBox]
    set merge [[$block findInst u_merge] getBBox]
    if {[$merge yMin] > [$lower yMax] || [$merge yMax] < [$upper yMin]} {
        fail "u_merge does not span the middle channel"
    }
    set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
    set clock_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
    if {$clock_x < [$upper xMax] || $clock_x > [[[$block findInst u_tree2] getBBox] xMin]} {
        fail "clk is not over the channel between the tree columns"
    }
    note "[llength $placed] partitions checked for orientation, $channels channels of at most [dict get $target channel_max] um"

    # Check that each partition's abstract blocks its own layers over the
    # whole outline, so that top routes cross it above those layers only
    foreach master [lsort -unique [lmap inst $placed {[$inst getMaster] getName}]] {
        set handle [open $::env(PROJECT_DIR)/signoff/$master.limits.toml]
        regexp -line {^\s*top_layer\s*=\s*"(\w+)"} [read $handle] -> own_top
        close $handle
        set own_level [[[ord::get_db_tech] findLayer $own_top] getRoutingLevel]
        set lef_master [[ord::get_db] findMaster $master]
        set outline [list 0 0 [$lef_master getWidth] [$lef_master getHeight]]
        set covered {}
        foreach box [$lef_master getObstructions] {
            set layer [$box getTechLayer]
            if {[$layer getType] eq "ROUTING" &&
                [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] eq $outline} {
                lappend covered [$layer getRoutingLevel]
            }
        }
        for {set level 1} {$level <= $own_level} {incr level} {
            if {$level ni $covered} {
                fail "abstract of $master leaves routing level $level open inside its outline"
            }
        }
        foreach level $covered {
            if {$level > $own_level} {
                fail "abstract of $master blocks routing level $level, above its own $own_top"
            }
        }
        note "abstract of $master blocks the top up to $own_top"
    }
}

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
        if {[[$inst getMaster] isBlock]} {
            lappend found [list pin $inst [[$iterm getMTerm] getName]]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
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
set kept_off {*u_sync_*}
if {[dict exists $target plain_flops]} {
    set kept_off [dict get $target plain_flops]
}
foreach name $plain_flops {
    set allowed 0
    foreach pattern $kept_off {
        if {[string match $pattern $name]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        fail "flop $name is not a scan flop"
    }
}

# Find the partition pin behind each chain that passes through a partition
proc driving_pin {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            return [list [$inst getName] [[$driver getMTerm] getName]]
        }
        if {![is_buffer $inst]} {
            return ""
        }
        set net ""
        foreach iterm [$inst getITerms] {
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
set through {}
if {[dict exists $target partition_chains]} {
    dict for {name indices} [dict get $target partition_chains] {
        set own 0
        foreach index $indices {
            dict set through $index [list $name $own]
            incr own
        }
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
    if {[dict exists $through $index]} {
        lassign [dict get $through $index] name own
        set loads [expr {$net eq "NULL" ? {} : [reached_loads $net]}]
        if {$loads ne [list [list pin [$block findInst $name] "scan_in\[$own\]"]]} {
            fail "scan_in\[$index\] does not reach $name/scan_in\[$own\] alone"
        }
        set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        if {$out_net eq "NULL" || [driving_pin $out_net] ne [list $name "scan_out\[$own\]"]} {
            fail "scan_out\[$index\] is not driven by $name/scan_out\[$own\]"
        }
        note "chain $index passes through $name"
        continue
    }
    set length 0
    set spares 0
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
        if {[string match spare_* [$inst getName]]} {
            incr spares
        }
        set net [[$inst findITerm QN] getNet]
    }
    if {$end ne "scan_out\[$index\]"} {
        fail "chain $index from scan_in\[$index\] ends at '$end'"
        continue
    }
    incr chains
    set clock [lindex [split [lsearch -inline -glob $::env(SCAN_CHAINS) "*:$index"] :] 0]
    # Judge the balance on the functional flops. The spare flops are spliced
    # in later, each ahead of its nearest scan flop.
    dict lappend lengths $clock [expr {$length - $spares}]
    note "chain $index on $clock: $length flops ($spares spare) to $end"
}
if {$chains != [dict get $target chains]} {
    fail "$chains scan chains, the target is [dict get $target chains]"
}
if {[dict size $on_chain] != [llength $scan_flops]} {
    fail "[expr {[llength $scan_flops] - [dict size $on_chain]}] of [llength $scan_flops] scan flops are on no chain"
}
dict for {clock counts} $lengths {
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > 1} {
        fail "chain lengths {$counts} on $clock are not balanced"
    }
}

if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] floorplan or scan problems in $design"
    exit 1
}
puts "CHECK PASS: floorplan and scan of $design"
