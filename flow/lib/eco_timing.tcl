# Timing ECO on the routed block

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set block [ord::get_db_block]

# Time the block on its extracted wires, each corner with its own reading
set ::clock_tree_built 1
source $::env(CLOCK_SDC_FILE)
foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
puts "Before the ECO:"
report_worst_slack -max
report_worst_slack -min
report_tns

# Swap threshold voltages only, when ECO_SWAP_ONLY is set. A swap keeps the
# cell's footprint and pin shapes, so the routed wires stay as they are and
# nothing is routed again.
if {[info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY)} {
    # Choose the swaps on the loaded database, inside an open incremental
    # global route, then make them on a second copy of the routed database,
    # which no router watches. With no route open the seventh pass's tree
    # ECO crashed at its first swap (GlobalRouter::addDirtyNet, signal 11),
    # and with one open, the router's incremental update removed the wires
    # of the 1,236 nets on the swapped cells, which sign-off found open.
    # Footprints and pins are kept: without these flags the repair also
    # sized 11 cells up and swapped the pins of 14.
    set masters {}
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    global_route -start_incremental
    repair_timing -setup -sequence vt_swap -match_cell_footprint -skip_pin_swap \
        -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_last_gasp \
        -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
    puts "After the threshold voltage swaps:"
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # Swap the driver of each net over the slew limit at the slow corner to
    # a faster threshold voltage, which drives harder on the same pins. The
    # repair on the global routes left slot 3's match register driving its
    # scan neighbour with 385 ps, and hold buffers and placement buffers on
    # long wires with up to 367 ps.
    proc faster_master {master} {
        foreach {from to} {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL} {
            if {[string match *$from $master]} {
                set name [string range $master 0 end-[string length $from]]$to
                if {[[ord::get_db] findMaster $name] ne "NULL"} {
                    return $name
                }
            }
        }
        return ""
    }
    for {set round 1} {$round <= 3} {incr round} {
        sta::with_output_to_variable text {
            report_check_types -max_slew -violators -corner slow
        }
        set drivers {}
        foreach line [split $text \n] {
            if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin_name]} {
                continue
            }
            set net [get_nets -quiet -of_objects [get_pins $pin_name]]
            if {$net eq ""} {
                continue
            }
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
            }
        }
        set changed 0
        foreach name [dict keys $drivers] {
            set inst [sta::sta_to_db_inst [get_cells $name]]
            set faster [faster_master [[$inst getMaster] getName]]
            if {$faster ne ""} {
                $inst swapMaster [[ord::get_db] findMaster $faster]
                incr changed
            }
        }
        puts "Slew round $round: [dict size $drivers] drivers of nets over the slew limit, $changed swapped to a faster threshold voltage"
        if {!$changed} {
            break
        }
    }
    puts "After the slew swaps:"
    report_check_types -max_slew -violators -corner slow
    report_worst_slack -max
    report_worst_slack -min
    report_tns

    # Swap cells on the last hold misses at either corner to a slower
    # threshold voltage. The twelfth pass's top signed off with 4 hold
    # endpoints short by up to 6.2 ps, where no buffer can be added without
    # routing again. Endpoints within the hold margin are taken, since the
    # flow's extraction reads hold a few ps better than sign-off's. A swap is
    # kept only if the endpoint's hold improves, every path through the cell
    # keeps the setup margin and no new slew miss appears. Registers are left
    # as they are, since a register's swap once stopped the session on an
    # assertion in the timing graph. The session's own setup figures after
    # these swaps are stale: on the twelfth pass's top they read -562.9 ps,
    # and a fresh session read the written database at -67.9 ps as before.
    # Both corners are searched, worst first: with the fast corner alone the
    # thirteenth pass's tree spent all 30 rounds on fast-corner endpoints
    # inside the margin and signed off 0.8 ps short of hold at the slow one.
    proc slower_master {master} {
        foreach {from to} {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R} {
            if {[string match *$from $master]} {
                set name [string range $master 0 end-[string length $from]]$to
                if {[[ord::get_db] findMaster $name] ne "NULL"} {
                    return $name
                }
            }
        }
        return ""
    }
    set setup_floor [expr {$::env(SETUP_SLACK_MARGIN)}]
    set hold_floor [expr {$::env(HOLD_SLACK_MARGIN)}]
    set hold_swaps 0
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend clock_sources [get_full_name $source]
        }
    }
    # Take one endpoint a round, since a swap leaves the paths found before
    # it stale (an assertion in the timing graph on the twelfth pass's top)
    set tried [dict create]
    for {set round 1} {$round <= 30} {incr round} {
        set endpoint_pin ""
        set candidates {}
        foreach path_end [find_timing_paths -path_delay min -group_path_count 5000 \
                -endpoint_path_count 1 -slack_max $hold_floor] {
            set pin [$path_end pin]
            if {[get_property $pin is_port] || [dict exists $tried [get_full_name $pin]]} {
                continue
            }

            # Take the data path only, from the launching register's output.
            # The path lists its pins from the endpoint back.
            set data 0
            foreach path_pin [lreverse [[$path_end path] pins]] {
                if {[get_property $path_pin is_port]} {
                    set data [expr {[get_full_name $path_pin] ni $clock_sources}]
                    continue
                }
                if {[get_property $path_pin direction] ne "output"} {
                    continue
                }
                set inst [sta::sta_to_db_inst [get_cells -of_objects $path_pin]]
                if {!$data} {
                    set data [expr {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]}]
                    continue
                }
                lappend candidates $path_pin
            }
            set endpoint_pin $pin
            break
        }
        if {$endpoint_pin eq ""} {
            break
        }
        set endpoint [get_full_name $endpoint_pin]
        dict set tried $endpoint 1

        foreach pin $candidates {
            set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            set master [[$inst getMaster] getName]
            set slower [slower_master $master]
            if {$slower eq ""} {
                continue
            }
            set hold_before [get_property $endpoint_pin slack_min]
            set slew_before [sta::max_slew_violation_count]
            $inst swapMaster [[ord::get_db] findMaster $slower]
            set hold_after [get_property $endpoint_pin slack_min]
            set setup_after [get_property $pin slack_max]
            if {$hold_after > $hold_before && $setup_after >= $setup_floor
                && [sta::max_slew_violation_count] <= $slew_before} {
                incr hold_swaps
                puts [format "Hold swap: %s %s to %s, hold at %s %.1f to %.1f ps" \
                    [$inst getName] $master $slower $endpoint $hold_before $hold_after]
                if {$hold_after >= $hold_floor} {
                    break
                }
            } else {
                $inst swapMaster [[ord::get_db] findMaster $master]
            }
        }
        puts [format "Hold round %d: %s at %.1f ps" $round $endpoint [get_property $endpoint_pin slack_min]]
    }
    puts "After the hold swaps ($hold_swaps):"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    report_check_types -max_slew -violators -corner slow

    set routed [odb::dbDatabase_create]
    if {[odb::read_db $routed $::env(RESULTS_DIR)/6_final.odb] eq "NULL"} {
        error "cannot read the routed database again"
    }
    set routed_block [[$routed getChip] getBlock]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne $master} {
            set copy [$routed_block findInst $name]
            if {$copy eq "NULL" || ![dict exists $masters $name]} {
                error "the repair changed more than masters: $name"
            }
            $copy swapMaster [$routed findMaster $master]
            incr swapped
        }
    }
    puts "Threshold voltage swaps made on the routed database: $swapped"
    odb::write_db $routed $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    exit
}

# Record every cell's master and place, to find what the repair touches.
# Threshold voltage variants share one footprint.
proc footprint {master} {
    regsub {_ASAP7_75t_(R|L|SL)$} $master {} base
    return $base
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair slew and load first, on the extracted wires with the fill out of
# the way: on the routed tree engine a key bit reached a gate with 72 fF and
# a slew that cost 457 ps. Then swap threshold voltages, which keeps every
# pin shape, so no wire is routed again. On the routed tree engine this
# alone took setup from -458.6 to -213.6 ps. Buffer or resize only what
# still misses, with a small budget: 1,649 resized cells sent 1,950 nets
# into an incremental global route that did not finish. Slew repair after
# the swaps stopped on the routed merge (RSZ-0074, a global route that
# reached one of two pins). Only new and resized cells may move. Buffer
# removal is left out, because its slew estimate crashed on the routed merge
# (stack overflow in stitchTrees).
remove_fillers
global_route -start_incremental
repair_design -verbose
repair_timing -setup -sequence vt_swap -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
puts "After the threshold voltage swaps:"
report_worst_slack -max
report_tns
repair_timing -setup -hold -setup_margin $::env(SETUP_SLACK_MARGIN) \
    -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_buffer_removal \
    -repair_tns 100 -max_buffer_percent 3 -verbose
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]
        && [footprint [lindex [dict get $before $name] 0]] eq [footprint [[$inst getMaster] getName]]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Rip up the wires of every net on a new, resized or moved cell. A swap to
# another threshold voltage in place keeps every pin shape, so its wires
# stay. Ripping those too sent 4,021 nets of the tree engine back through
# global routing.
set touched {}
set swapped 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [footprint [[$inst getMaster] getName]] {*}[$inst getLocation]]
    if {[dict exists $before $name]} {
        lassign [dict get $before $name] master x y
        if {[list [footprint $master] $x $y] eq $now} {
            if {$master ne [[$inst getMaster] getName]} {
                incr swapped
            }
            continue
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "ECO: $swapped threshold voltage swaps in place, [dict size $touched] nets to route again"
global_route -end_incremental
global_connect

# Route the ripped nets and fill again
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
