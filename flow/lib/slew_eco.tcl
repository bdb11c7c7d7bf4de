# Drive-strength ECO for the last slew misses
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Time the block on its extracted wires at the slow corner
set ::clock_tree_built 1
source $::env(CLOCK_SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# List the drivers of nets over the slew limit
proc slew_drivers {} {
    sta::with_output_to_variable text {
        report_check_types -max_slew -violators -corner slow
    }
    set drivers [dict create]
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+([-\d.]+)\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name slew]} {
            continue
        }
        set net [get_nets -quiet -of_objects [get_pins $pin_name]]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            dict set drivers [get_full_name [get_cells -of_objects $driver]] "$pin_name $slew"
        }
    }
    return $drivers
}
set drivers [slew_drivers]
puts "Slew ECO: [dict size $drivers] drivers of nets over the slew limit"
if {![dict size $drivers]} {
    puts "Slew ECO: nothing to do"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# Find the next drive strength of the same cell and threshold voltage
proc stronger_master {master} {
    if {![regexp {^([A-Z0-9]+)x(\d+)(f?)(_ASAP7_75t_\w+)$} $master -> base drive suffix vt]} {
        return ""
    }
    for {set step 1} {$step <= 3} {incr step} {
        foreach candidate [list ${base}x[expr {$drive + $step}]$vt ${base}x[expr {$drive + $step}]f$vt] {
            if {[[ord::get_db] findMaster $candidate] ne "NULL"} {
                return $candidate
            }
        }
    }
    return ""
}

# Tell whether a row span is free of every cell but fill and decap
proc span_free {inst x0 x1} {
    set box [$inst getBBox]
    foreach other [$::block getInsts] {
        if {$other eq $inst} {
            continue
        }
        set other_box [$other getBBox]
        if {[$other_box yMin] >= [$box yMax] || [$other_box yMax] <= [$box yMin]} {
            continue
        }
        if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1} {
            continue
        }
        if {[[$other getMaster] getType] ne "CORE_SPACER" && ![string match DECAP* [[$other getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

# Compare a pin's shapes on two masters, relative to the cell origin
proc pin_shapes {master name} {
    set shapes {}
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        return NONE
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# Size each driver up where the row has room beside it, keeping its origin
set ::block $block
set resized {}
dict for {name miss} $drivers {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        set inst [sta::sta_to_db_inst [get_cells $name]]
    }
    set master [$inst getMaster]
    set stronger [stronger_master [$master getName]]
    if {$stronger eq ""} {
        puts "Slew ECO: [$inst getName] ([$master getName], $miss) has no stronger variant"
        continue
    }
    set new_master [$db findMaster $stronger]
    set box [$inst getBBox]
    set extra [expr {[$new_master getWidth] - [$master getWidth]}]
    if {[string match "*MY*" [$inst getOrient]] || [$inst getOrient] eq "R180"} {
        set span [list [expr {[$box xMin] - $extra}] [$box xMin]]
    } else {
        set span [list [$box xMax] [expr {[$box xMax] + $extra}]]
    }
    if {![span_free $inst {*}$span]} {
        puts "Slew ECO: [$inst getName] ([$master getName], $miss) has no room for $stronger"
        continue
    }
    lappend resized [list $inst [$master getName] $stronger]
    puts "Slew ECO: [$inst getName] [$master getName] to $stronger (load pin and slew: $miss)"
}
if {![llength $resized]} {
    error "Slew ECO: no driver could be sized up"
}

# Swap the masters with the fill out of the way, then fill again
remove_fillers
set touched [dict create]
foreach item $resized {
    lassign $item inst old new
    set old_master [$db findMaster $old]
    set new_master [$db findMaster $new]
    $inst swapMaster $new_master
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        if {[pin_shapes $old_master $pin] ne [pin_shapes $new_master $pin]} {
            dict set touched [$net getName] $net
        }
    }
}
check_placement -verbose
filler_placement $::env(FILL_CELLS)
puts "Slew ECO: [llength $resized] drivers sized up, [dict size $touched] nets with moved pins"

# Judge the sizes on the extracted wires before routing
puts "After the swaps, on the old wires:"
report_check_types -max_slew -violators -corner slow
report_worst_slack -max
report_worst_slack -min

# Record every other net's wires, to prove that routing keeps them
proc wire_signature {wire} {
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}
set kept [dict create]
foreach net [$block getNets] {
    if {![dict exists $touched [$net getName]] && [$net getWire] ne "NULL"} {
        dict set kept [$net getName] [wire_signature [$net getWire]]
    }
}

# Route the nets with moved pins again, every other wire fixed
if {[env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL]} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
} else {
    source $::env(FASTROUTE_TCL)
}
global_route -start_incremental
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
source $::env(PROJECT_DIR)/flow/lib/wire_type.tcl
set fixed {}
dict for {name data} $kept {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial] && [first_path_type $net] eq "ROUTED"} {
        recode_wire $net FIXED
        lappend fixed $net
    }
}
puts "Slew ECO: [llength $fixed] routed nets fixed for the detailed router"
set arguments [list -output_drc $::env(REPORTS_DIR)/6_slew_eco_drc.rpt -droute_end_iter 30 -verbose 1]
foreach {variable option} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
    VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if {[env_var_exists_and_non_empty $variable]} {
        lappend arguments $option $::env($variable)
    }
}
detailed_route {*}$arguments
foreach net $fixed {
    recode_wire $net ROUTED
}

# Count what the router left and what it changed
set violations 0
if {[file exists $::env(REPORTS_DIR)/6_slew_eco_drc.rpt]} {
    set report [open $::env(REPORTS_DIR)/6_slew_eco_drc.rpt]
    set violations [regexp -all -line {^\s*bbox =} [read $report]]
    close $report
}
set unrouted 0
dict for {name net} $touched {
    if {[$net getWire] eq "NULL"} {
        puts "Slew ECO: $name has no wire"
        incr unrouted
    }
}
set changed 0
dict for {name data} $kept {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $data} {
        incr changed
    }
}
puts "Slew ECO: $violations routing violations, $unrouted nets unrouted, $changed other nets rerouted"

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
if {$violations > 0 || $unrouted > 0 || $changed > 0} {
    error "Slew ECO routing is not clean"
}
