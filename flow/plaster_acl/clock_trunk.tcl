# plaster_acl clock trunk

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Estimate clock wires on M5. The platform's clock estimate is for M2 and
# makes every long trunk segment look three times slower than it routes.
set_wire_rc -clock -layer M5

# Find the landmarks of the floorplan: the channel between the tree
# columns, the north region, the east column and the partition clock pins
proc bbox_um {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $dbu}}]
}
proc clock_pin_um {name} {
    set inst [[ord::get_db_block] findInst $name]
    lassign [[$inst findITerm clk] getAvgXY] found x y
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
lassign [bbox_um [$block findInst u_tree0]] tree0_x0 tree0_y0 tree0_x1 tree0_y1
lassign [bbox_um [$block findInst u_tree2]] tree2_x0 tree2_y0 tree2_x1 tree2_y1
lassign [bbox_um [$block findInst u_merge]] merge_x0 merge_y0 merge_x1 merge_y1
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
set clock_x [expr {($tree0_x1 + $tree2_x0) / 2}]
set north_y [expr {$core_y1 - 2.4}]
set north_row_y [expr {($tree0_y0 + $tree0_y1) / 2}]
set channel_y [expr {[lindex [clock_pin_um u_tree0] 1] - 1.0}]
set trees_west_x [lindex [clock_pin_um u_tree0] 0]
set trees_east_x [lindex [clock_pin_um u_tree2] 0]
set east_column_x [expr {$core_x1 - 5.4}]
set west_column_x [expr {$core_x0 + 10.8}]
set merge_pin_x [lindex [clock_pin_um u_merge] 0]

# Space the buffers along the north region about 90 um apart
set east_step [expr {($east_column_x - $clock_x) / 4}]
set west_step [expr {($clock_x - $west_column_x) / 3}]

# Lay out the trunk. Each buffer drives a net of its own name, fed from the
# net of the buffer named last on its line, or from the clk port. The
# branches to the partition pins carry extra stages, so that the pins are
# clocked with the top's registers.
set trunk [subst {
    root          BUFx24_ASAP7_75t_L   $clock_x                                  $north_y                              port
    down_1        BUFx24_ASAP7_75t_L   [expr {$clock_x - 1.8}]                   $north_row_y                          root
    down_2        BUFx24_ASAP7_75t_L   [expr {$clock_x - 1.8}]                   [expr {$channel_y + 11.5}]            down_1
    junction      BUFx24_ASAP7_75t_L   [expr {$clock_x + 19.0}]                  $channel_y                            down_2
    trees_west    BUFx12f_ASAP7_75t_L  $trees_west_x                             $channel_y                            junction
    trees_east    BUFx12f_ASAP7_75t_L  $trees_east_x                             $channel_y                            junction
    west_1        BUFx24_ASAP7_75t_L   [expr {$clock_x - $west_step}]            $north_y                              root
    west_2        BUFx24_ASAP7_75t_L   [expr {$clock_x - 2 * $west_step}]        $north_y                              west_1
    west          BUFx24_ASAP7_75t_L   $west_column_x                            [expr {$north_y - 55.0}]              west_2
    east_1        BUFx24_ASAP7_75t_L   [expr {$clock_x + $east_step}]            $north_y                              root
    east_2        BUFx24_ASAP7_75t_L   [expr {$clock_x + 2 * $east_step}]        $north_y                              east_1
    east_3        BUFx24_ASAP7_75t_L   [expr {$clock_x + 3 * $east_step}]        $north_y                              east_2
    east_4        BUFx24_ASAP7_75t_L   $east_column_x                            [expr {$north_y - 40.0}]              east_3
    east          BUFx24_ASAP7_75t_L   $east_column_x                            [expr {($merge_y0 + $merge_y1) / 2}]  east_4
    merge         BUFx12f_ASAP7_75t_L  $merge_pin_x                              [expr {$merge_y1 + 40.0}]             east_3
    north_west    BUFx24_ASAP7_75t_L   [expr {$clock_x - 1.5 * $west_step}]      [expr {$north_y - 25.0}]              west_1
    north_east    BUFx24_ASAP7_75t_L   [expr {$clock_x + 1.5 * $east_step}]      [expr {$north_y - 25.0}]              east_1
}]

# Registers hang on the nearest of these taps
set register_taps {west east north_west north_east}

# Partition clock pins and their taps
set partition_taps {
    u_tree0 trees_west
    u_tree1 trees_west
    u_tree2 trees_east
    u_tree3 trees_east
    u_merge merge
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]

# Take every sink off the port net
set sinks {}
foreach pin [$clock_net getITerms] {
    if {[$pin isInputSignal]} {
        lappend sinks $pin
    }
}
foreach pin $sinks {
    $pin disconnect
}
puts "Clock sinks taken off the port net: [llength $sinks]"

# Build the trunk buffers
set nets [dict create port $clock_net]
set spots [dict create]
foreach {name master x y source} $trunk {
    set cell [$block findInst clk_trunk_$name]
    if {$cell ne "NULL"} {
        error "clock trunk already built: clk_trunk_$name exists"
    }
    set library_cell [[ord::get_db] findMaster $master]
    if {$library_cell eq "NULL"} {
        error "no master $master for clk_trunk_$name"
    }
    set cell [odb::dbInst_create $block $library_cell clk_trunk_$name]
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
    set net [odb::dbNet_create $block clk_$name]
    $net setSigType CLOCK
    [$cell findITerm A] connect [dict get $nets $source]
    [$cell findITerm Y] connect $net
    dict set nets $name $net
    dict set spots $name [list $x $y]
}

# Hang the partition pins on their taps
foreach {partition tap} $partition_taps {
    set cell [$block findInst $partition]
    if {$cell eq "NULL"} {
        error "no partition $partition"
    }
    set pin [$cell findITerm clk]
    set index [lsearch -exact $sinks $pin]
    if {$index < 0} {
        error "$partition/clk was not on the clk net"
    }
    set sinks [lreplace $sinks $index $index]
    $pin connect [dict get $nets $tap]
}

# Hang every register, spare flop and clock gate on the nearest tap. A
# spare flops' branch, where SPARE_CLOCK gives them one, goes on the root
# until clock.tcl moves each spare flop to the nearest leaf.
foreach pin $sinks {
    if {[string match clock_spares_* [[$pin getInst] getName]]} {
        $pin connect [dict get $nets root]
        continue
    }
    lassign [$pin getAvgXY] found x y
    set best ""
    set best_distance 0
    foreach tap $register_taps {
        lassign [dict get $spots $tap] tap_x tap_y
        set distance [expr {abs($x / double($dbu) - $tap_x) + abs($y / double($dbu) - $tap_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $tap
            set best_distance $distance
        }
    }
    $pin connect [dict get $nets $best]
}

# Give a register tap that no register is nearest to the one nearest to it,
# so that every tap net has a sink for the tree builder and the balance
set lent {}
foreach tap $register_taps {
    set loads 0
    foreach pin [[dict get $nets $tap] getITerms] {
        if {[$pin isInputSignal]} {
            incr loads
        }
    }
    if {$loads} {
        continue
    }
    lassign [dict get $spots $tap] tap_x tap_y
    set best ""
    set best_distance 0
    foreach pin $sinks {
        if {[string match clock_spares_* [[$pin getInst] getName]] || $pin in $lent} {
            continue
        }
        lassign [$pin getAvgXY] found x y
        set distance [expr {abs($x / double($dbu) - $tap_x) + abs($y / double($dbu) - $tap_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $pin
            set best_distance $distance
        }
    }
    $best disconnect
    $best connect [dict get $nets $tap]
    lappend lent $best
    puts [format "Tap %s had no sink and takes %s, %.1f um away" $tap [[$best getInst] getName] $best_distance]
}

# Move each register tap to the middle of its sinks
foreach tap $register_taps {
    set sum_x 0.0
    set sum_y 0.0
    set pins [[dict get $nets $tap] getITerms]
    set count 0
    foreach pin $pins {
        if {![$pin isInputSignal]} {
            continue
        }
        lassign [$pin getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
    }
    set x [expr {round($sum_x / $count)}]
    set y [expr {round($sum_y / $count)}]
    [$block findInst clk_trunk_$tap] setLocation $x $y
    puts [format "Tap %-11s %5d sinks around %.1f %.1f" $tap $count [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Name the gated profile clocks, so that the tree builder can be given them
set gated 0
foreach cell [$block getInsts] {
    if {![string match ICG* [[$cell getMaster] getName]]} {
        continue
    }
    set net [[$cell findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        error "clock gate [$cell getName] drives nothing"
    }
    if {![regexp {g_profile_gate\D*(\d)} [$cell getName] -> number]} {
        error "unexpected clock gate [$cell getName]"
    }
    $net rename clk_profile_$number
    incr gated
}
puts "Gated clocks renamed: $gated"

global_connect
