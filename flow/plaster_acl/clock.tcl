# plaster_acl clock tree balance and repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Move the spare flops to the nearest functional leaves
source [file join [file dirname [info script]] .. lib hang_spare_clock.tcl]

# Fold clones of trunk buffers back into their originals. A clone hangs
# its registers from the trunk ahead of its tap, so the balance below pads
# that trunk buffer and delays every tap behind it: in a fourteenth pass
# trial a clone of the north east tap put the east column and the merge
# 350 ps late.
foreach clone [$block getInsts] {
    if {![regexp {^clone_\d+_(clk_trunk_\S+)$} [$clone getName] -> original_name]} {
        continue
    }
    set original [$block findInst $original_name]
    set clone_net [[$clone findITerm Y] getNet]
    set original_net [[$original findITerm Y] getNet]
    foreach load [$clone_net getITerms] {
        if {[$load isInputSignal]} {
            $load disconnect
            $load connect $original_net
        }
    }
    set feed [[$clone findITerm A] getNet]
    puts "Trunk clone [$clone getName] folded into $original_name"
    odb::dbInst_destroy $clone
    odb::dbNet_destroy $clone_net
    while {[llength [$feed getITerms]] == 1} {
        set driver [[lindex [$feed getITerms] 0] getInst]
        if {[string match clk_trunk_* [$driver getName]]} {
            break
        }
        set next [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $feed
        set feed $next
    }
}

# Keep repair away from the trunk, so that it clones none of its buffers
proc trunk_cells {} {
    return [get_cells -quiet {clk_trunk_* clk_pad_*}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Measure the taps
source [file join [file dirname [info script]] clock_taps.tcl]
set register_taps {west east north_west north_east}
set sinks [tap_sinks]
set latencies [tap_latencies $sinks]
report_taps "as built" $sinks $latencies

# Delay every early tap to the latest register tap, with the offsets of
# tap_offsets. The tree builder balances each tap's own tree only, and the
# trunk to the east column is the longest, so the other taps and the
# partition pins get buffers in front. A tap that is already later than
# its offset asks for is left as built.
set target 0.0
foreach tap $register_taps {
    set target [expr {max($target, [dict get $latencies $tap slow])}]
}
set offsets [tap_offsets]
puts [format "Target latency at the slow corner: %.1f ps" $target]
dict for {tap offset} $offsets {
    puts [format "Offset of %s: %.1f ps" $tap $offset]
}
set step 16.0
set added 0
for {set round 1} {$round <= 3} {incr round} {
    set inserted 0
    dict for {tap pins} $sinks {
        if {$tap eq "gate"} {
            continue
        }
        set offset [expr {[dict exists $offsets $tap] ? [dict get $offsets $tap] : 0.0}]
        set short [expr {$target + $offset - [dict get $latencies $tap slow]}]
        set count [expr {int(round($short / $step))}]
        if {$count <= 0} {
            continue
        }
        set cell [$block findInst clk_trunk_$tap]
        lassign [$cell getLocation] x y
        for {set index 0} {$index < $count} {incr index} {
            incr added
            set name clk_pad_${tap}_$added
            insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [list clk_trunk_$tap/A] \
                -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
                -buffer_name $name -net_name $name
        }
        incr inserted $count
        puts [format "Round %d: %d buffers ahead of %s, %.1f ps short" $round $count $tap $short]
    }
    if {$inserted == 0} {
        break
    }
    estimate_parasitics -placement
    set latencies [tap_latencies $sinks]
}
report_taps "balanced" $sinks $latencies

# Legalize the new buffers
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Clock the key profile gates later. Their enable comes from the update
# engine's command registers in the north region, 380 um away, and a clock
# gate's own clock runs ahead of its registers, so the seventh pass missed
# the gates' setup by up to 150.9 ps on the global routes, while the paths
# from the profile registers had 253.4 ps to spare. Pads ahead of each gate
# move the gate and its registers together, by half the difference between
# the two slacks, so that both keep the same margin. Hold repair below then
# mends the scan links into the profile registers.
set gate_enables [get_pins -hierarchical *profile_gate*u_icg/ENA]
set gate_slack [tcl::mathfunc::min {*}[lmap pin $gate_enables {get_property $pin slack_max}]]
set profile_slack 1e9
foreach cell [get_cells -hierarchical u_key_crossbar.profile*] {
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set profile_slack [expr {min($profile_slack, [get_property $pin slack_max])}]
    }
}
set gate_pads [expr {$gate_slack < 0 ? int(round(($profile_slack - $gate_slack) / 2 / $step)) : 0}]
puts [format "Profile gates: enable slack %.1f ps, profile register slack %.1f ps, %d pads each" \
    $gate_slack $profile_slack $gate_pads]
foreach enable $gate_enables {
    set gate [get_cells -of_objects $enable]
    set clock_pin {}
    foreach pin [get_pins -of_objects $gate] {
        if {[string match */CLK [get_full_name $pin]]} {
            lappend clock_pin $pin
        }
    }
    if {[llength $clock_pin] != 1} {
        error "clock gate [get_full_name $gate] has [llength $clock_pin] CLK pins"
    }
    lassign [[sta::sta_to_db_inst $gate] getLocation] x y
    for {set index 0} {$index < $gate_pads} {incr index} {
        set name clk_pad_gate_[incr added]
        insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $clock_pin \
            -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
            -buffer_name $name -net_name $name
    }
}
detailed_placement
estimate_parasitics -placement

# Read the SDC again on the built tree, so that every port delay counts from
# the mean clock arrival at the registers rather than from the ideal edge.
# This comes after the gate pads, which move the 432 profile registers and
# with them the mean. Read before them in the thirteenth pass (22 pads a
# gate), the reference register's early arrival stood 95 ps before the mean
# at FF and hold repair put in 3,013 delay cells, against 2,030 read after.
set ::clock_tree_built 1
source $::env(CLOCK_SDC_FILE)
estimate_parasitics -placement
puts [format "Mean clk arrival after the gate pads: %.1f ps at SS, %.1f ps at FF" \
    [mean_clock_arrival clk slow] [mean_clock_arrival clk fast]]

# Move each input buffer that the placer drew more than 50 um from its pin
# back to it. In the tenth pass the buffers of two scan inputs stood 227 um
# from their pins, towards the trees' scan pins, and the pin nets, which
# repair leaves alone from here on, gave 0.61 ns of slew at sign-off.
set core [$block getCoreArea]
set moved 0
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set loads [$net getITerms]
    if {[llength $loads] != 1} {
        continue
    }
    set buffer [[lindex $loads 0] getInst]
    if {![string match BUF* [[$buffer getMaster] getName]] || [$buffer isFixed]} {
        continue
    }
    set box [$port getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set x [expr {min(max($pin_x - $width / 2, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($pin_y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    lassign [$buffer getLocation] old_x old_y
    if {abs($old_x - $x) + abs($old_y - $y) > 50 * $dbu} {
        $buffer setLocation $x $y
        incr moved
    }
}
puts "Input buffers moved to their pins: $moved"
detailed_placement
estimate_parasitics -placement

# Keep each input buffer at its pin. Hold repair put a delay cell between
# a header pin and its input buffer, which then drove 74 fF back along the
# crowded west edge, so repair works on the buffer's output net, at the
# register, and the pin nets stay as they are from here on.
set pin_nets {}
foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch 1
        lappend pin_nets $net
    }
}
puts "Input pin nets kept from repair: [llength $pin_nets]"

# Repair setup at both corners
set_dont_touch [trunk_cells]
repair_timing_helper -setup -max_buffer_percent 30

# Repair hold with the delay cells freed. The header and body input
# registers need about 20 ps of hold each against the mean arrival, and
# buffer chains for 770 of them congested the west column.
set delay_cells [get_lib_cells {HB*xp67_ASAP7_75t_L HB*xp67_ASAP7_75t_R}]
unset_dont_use $delay_cells
repair_timing_helper -hold -max_buffer_percent 30
set_dont_use $delay_cells
unset_dont_touch [trunk_cells]
detailed_placement
check_placement -verbose

# Connect the new buffers and report the tree
global_connect
estimate_parasitics -placement
report_taps "after repair" $sinks [tap_latencies $sinks]
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
