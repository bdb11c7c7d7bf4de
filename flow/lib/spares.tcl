# Spare cells

# The spares go into the free sites left by detailed placement, so that no
# placed cell moves and timing stays as placed. The spare flops are then
# spliced into the scan chains, which were stitched after the first global
# placement. Stitched anew after detailed placement, the chains took wires
# across the compare channels, and global routing overflowed beside the
# centre column (run r13).

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# One cluster holds what a metal-only change needs at one place. The B1
# deny override masks each slot's hit with its class, which is
# MAJ(hit, class, ~any class) because a class bit is set only with its hit,
# and the inverted any comes from NOR3 and OR2. SDFHx1 with the two-input
# gates and the AO21, AOI21 and OAI21 forms makes a sticky flag with its set
# and clear terms, and BUFx2 repairs a long wire. The drives are the smallest
# the flow allows (no xp masters), and RVT keeps their idle leakage low.
set ::spare_mix {INVx2 BUFx2 NAND2x1 NOR2x1 NOR3x1 AND2x2 OR2x2 AO21x1 AOI21x1 OAI21x1 MAJx2 SDFHx1}
set ::spare_suffix _ASAP7_75t_R
set ::spare_tie TIELOx1$::spare_suffix

# Take the area share of the placed cells. The clock tree and its hold
# buffers add about 25% later (1,817 to 2,299 um2 on the tree engine), so
# SPARE_AREA_PERCENT is set above 2% for the spares to stay at 2% of the
# final area.
set percent [expr {[info exists ::env(SPARE_AREA_PERCENT)] ? $::env(SPARE_AREA_PERCENT) : 2.8}]
set reach [expr {[info exists ::env(SPARE_REACH)] ? $::env(SPARE_REACH) : 30.0}]
set beside [expr {[info exists ::env(SPARE_BESIDE)] ? $::env(SPARE_BESIDE) : {}}]
set comparators [expr {[info exists ::env(SPARE_COMPARATORS)] ? $::env(SPARE_COMPARATORS) : 0}]
set beside_extra [expr {[info exists ::env(SPARE_BESIDE_EXTRA)] ? $::env(SPARE_BESIDE_EXTRA) : {}}]

# Sum the logic area and the area of one cluster
proc master_area {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        set logic_area [expr {$logic_area + [master_area $master]}]
    }
}
set cluster_area 0.0
foreach cell $::spare_mix {
    set master [$db findMaster $cell$::spare_suffix]
    if {$master eq "NULL"} {
        error "no master $cell$::spare_suffix"
    }
    set cluster_area [expr {$cluster_area + [master_area $master]}]
}
set pair_area [expr {[master_area [$db findMaster INVx2$::spare_suffix]] + [master_area [$db findMaster MAJx2$::spare_suffix]]}]
set beside_extra_area 0.0
foreach cell $beside_extra {
    set master [$db findMaster $cell$::spare_suffix]
    if {$master eq "NULL"} {
        error "no master $cell$::spare_suffix"
    }
    set beside_extra_area [expr {$beside_extra_area + [master_area $master]}]
}

# Read the rows and mark what is fixed in them
set ::rows {}
set rows_at {}
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set box [$row getBBox]
    set site [$row getSite]
    set index [llength $::rows]
    lappend ::rows [list $x $y [$box xMax] [$site getWidth] [$site getHeight] [$row getOrient]]
    dict lappend rows_at $y $index
}
set ::row_height [lindex $::rows 0 4]
set ::row_ys [lsort -integer [dict keys $rows_at]]
set ::rows_at $rows_at
set ::taken {}
proc take {index x0 x1} {
    dict lappend ::taken $index [list $x0 $x1]
}
proc take_box {x0 y0 x1 y1} {
    set first [lsearch -bisect -integer $::row_ys [expr {$y0 - $::row_height}]]
    foreach y [lrange $::row_ys [expr {max($first, 0)}] end] {
        if {$y >= $y1} {
            break
        }
        if {$y + $::row_height <= $y0} {
            continue
        }
        foreach index [dict get $::rows_at $y] {
            lassign [lindex $::rows $index] rx ry rx1
            if {$x1 > $rx && $x0 < $rx1} {
                take $index $x0 $x1
            }
        }
    }
}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    take_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Find the free site nearest a point for a cell of the given width,
# visiting the rows outward from the point
proc row_gaps {index} {
    lassign [lindex $::rows $index] rx ry rx1
    set gaps {}
    set start $rx
    if {[dict exists $::taken $index]} {
        foreach interval [lsort -integer -index 0 [dict get $::taken $index]] {
            lassign $interval x0 x1
            if {$x0 > $start} {
                lappend gaps [list $start $x0]
            }
            set start [expr {max($start, $x1)}]
        }
    }
    if {$start < $rx1} {
        lappend gaps [list $start $rx1]
    }
    return $gaps
}
proc nearest_site {tx ty width} {
    set best {}
    set best_distance -1
    set below [lsearch -bisect -integer $::row_ys [expr {int($ty - $::row_height / 2.0)}]]
    set above [expr {$below + 1}]
    while {$below >= 0 || $above < [llength $::row_ys]} {
        set dy_below [expr {$below >= 0 ? abs([lindex $::row_ys $below] + $::row_height / 2.0 - $ty) : 1e12}]
        set dy_above [expr {$above < [llength $::row_ys] ? abs([lindex $::row_ys $above] + $::row_height / 2.0 - $ty) : 1e12}]
        if {$dy_below <= $dy_above} {
            set y [lindex $::row_ys $below]
            set dy $dy_below
            incr below -1
        } else {
            set y [lindex $::row_ys $above]
            set dy $dy_above
            incr above
        }
        if {$best_distance >= 0 && $dy >= $best_distance} {
            break
        }
        foreach index [dict get $::rows_at $y] {
            lassign [lindex $::rows $index] rx ry rx1 site
            foreach gap [row_gaps $index] {
                lassign $gap g0 g1
                if {$g1 - $g0 < $width} {
                    continue
                }
                set x [expr {min(max($tx - $width / 2.0, $g0), $g1 - $width)}]
                set x [expr {$rx + round(($x - $rx) / double($site)) * $site}]
                if {$x < $g0} {
                    incr x $site
                }
                if {$x + $width > $g1} {
                    continue
                }
                set distance [expr {hypot($x + $width / 2.0 - $tx, $dy)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best [list $index $x $ry]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# Tell whether a row lies within a distance of a point
proc near_rows {tx ty limit} {
    set first [lsearch -bisect -integer $::row_ys [expr {int($ty - $limit - $::row_height)}]]
    for {set k [expr {max($first, 0)}]} {$k < [llength $::row_ys]} {incr k} {
        set y [lindex $::row_ys $k]
        if {$y > $ty + $limit} {
            break
        }
        set dy [expr {$ty < $y ? $y - $ty : ($ty > $y + $::row_height ? $ty - $y - $::row_height : 0)}]
        foreach index [dict get $::rows_at $y] {
            lassign [lindex $::rows $index] rx ry rx1
            set dx [expr {$tx < $rx ? $rx - $tx : ($tx > $rx1 ? $tx - $rx1 : 0)}]
            if {hypot($dx, $dy) <= $limit} {
                return 1
            }
        }
    }
    return 0
}

# Place a spare on the free site nearest a point. It stays movable, so that
# later legalisation can shift it by a few sites where the clock tree and
# hold repair need room, as on the merge's result registers.
proc place_spare {inst tx ty} {
    set width [[$inst getMaster] getWidth]
    set site [nearest_site $tx $ty $width]
    if {![llength $site]} {
        error "no free site for [$inst getName]"
    }
    lassign $site index x y
    $inst setPlacementStatus PLACED
    $inst setOrient [lindex $::rows $index 5]
    $inst setLocation $x $y
    take $index $x [expr {$x + $width}]
}

# Locate the beside cluster at the middle of the logic that feeds the
# SPARE_BESIDE registers
proc beside_anchor {patterns} {
    set block [ord::get_db_block]
    set registers {}
    set pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isSequential] || [string match spare_* [$inst getName]]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                lappend registers $inst
                lappend pins [sta::find_pin "[$inst getName]/D"]
                break
            }
        }
    }
    if {![llength $registers]} {
        error "SPARE_BESIDE {$patterns} matches no register"
    }
    set cone {}
    foreach cell [get_fanin -to $pins -flat -only_cells] {
        set inst [$block findInst [get_full_name $cell]]
        if {$inst ne "NULL" && ![[$inst getMaster] isSequential]} {
            lappend cone $inst
        }
    }
    if {![llength $cone]} {
        set cone $registers
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $cone {
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    set x [expr {$sum_x / [llength $cone]}]
    set y [expr {$sum_y / [llength $cone]}]
    set dbu [$block getDbUnitsPerMicron]
    puts [format "Spare cluster beside %d registers and %d cells of %s at (%.1f, %.1f) um" \
        [llength $registers] [llength $cone] $patterns [expr {$x / $dbu}] [expr {$y / $dbu}]]
    return [list $x $y]
}

set anchors {}
if {[llength $beside]} {
    set anchors [list [list beside {*}[beside_anchor $beside]]]
}

# Lay a grid of clusters over the core, dropping points with no row within
# half a pitch, and refine it until the clusters reach the area share. The
# first pitch is 1.2 times the reach, so that its half diagonal leaves 15%
# of the reach for the spread of a cluster and for points moved off a macro.
set needed [expr {$logic_area * $percent / 100.0}]
set extra_area [expr {[llength $anchors] * ($cluster_area + $beside_extra_area) + $comparators * $pair_area}]
set core [$block getCoreArea]
set pitch [expr {$reach * 1.2}]
while {1} {
    set columns [expr {int(ceil([$core dx] / ($pitch * $dbu)))}]
    set lines [expr {int(ceil([$core dy] / ($pitch * $dbu)))}]
    set step_x [expr {double([$core dx]) / $columns}]
    set step_y [expr {double([$core dy]) / $lines}]
    set points {}
    for {set i 0} {$i < $columns} {incr i} {
        for {set j 0} {$j < $lines} {incr j} {
            set x [expr {[$core xMin] + ($i + 0.5) * $step_x}]
            set y [expr {[$core yMin] + ($j + 0.5) * $step_y}]
            if {[near_rows $x $y [expr {$pitch * $dbu / 2.0}]]} {
                lappend points [list $x $y]
            }
        }
    }
    if {[llength $points] * $cluster_area + $extra_area >= $needed} {
        break
    }
    if {$pitch < 4.0} {
        error "no spare grid reaches [format %.2f $needed] um2"
    }
    set pitch [expr {$pitch * 0.92}]
}
puts [format "Spare grid: pitch %.1f x %.1f um, %d clusters for %.2f um2 (%.1f%% of %.2f um2)" \
    [expr {$step_x / $dbu}] [expr {$step_y / $dbu}] [llength $points] $needed $percent $logic_area]

# Find the free-running clock of the functional flops near a point. A
# spare flop behind a clock gate would hold its state while the gate is
# closed, and the equivalence check cannot decide such a register, so spare
# flops are clocked from the clock port.
set functional_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend functional_flops $inst
    }
}

proc clock_net_near {flops x y} {
    set best ""
    set best_distance -1
    foreach inst $flops {
        lassign [$inst getLocation] fx fy
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set clocks [get_property [sta::find_pin "[$best getName]/CLK"] clocks]
    if {[llength $clocks] != 1} {
        error "flop [$best getName] sees [llength $clocks] clocks"
    }
    set source [lindex [get_property [lindex $clocks 0] sources] 0]
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "clock [get_name [lindex $clocks 0]] has no port net"
    }
    return [$port getNet]
}

# Clock the spare flops in one of two ways, by SPARE_CLOCK. With "tree" a
# spare flop goes on the clock port net like every functional flop, so the
# tree builder hangs it on a leaf as an ordinary sink. With "leaf" it gets a
# branch of its own, one buffer at the port, until the clock tree is built,
# when hang_spare_clock.tcl moves it to the nearest free-running leaf of the
# functional tree and removes the branch. As ordinary sinks, the spare flops
# spread the tree engine's register tree over the whole block, and a level-1
# wire of 96 fF clocked part of its registers 350 ps late. Hung on leaves,
# the merge's spare flops left a clock pin slew of 63.6 ps against 60 ps.
set ::spare_clock_nets [dict create]
proc spare_clock_net {port_net} {
    set name [$port_net getName]
    if {[dict exists $::spare_clock_nets $name]} {
        return [dict get $::spare_clock_nets $name]
    }
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L] "clock_spares_${name}_buffer"]
    set net [odb::dbNet_create $block "clock_spares_$name"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $port_net
    [$buffer findITerm Y] connect $net
    set port [lindex [$port_net getBTerms] 0]
    set box [$port getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    place_spare $buffer $x $y
    dict set ::spare_clock_nets $name $net
    puts "Spare flops of $name clocked through clock_spares_${name}_buffer"
    return $net
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

# Find the scan enable net of the functional flop nearest a point. Tied to
# the port net itself, after placement had buffered it, the tree engine's
# spare flops put 201 fF on scan_en and 1.5 ns slews on their SE pins.
proc scan_enable_near {flops x y} {
    set best ""
    set best_distance -1
    foreach inst $flops {
        lassign [$inst getLocation] fx fy
        set distance [expr {hypot($fx - $x, $fy - $y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    set net [[$best findITerm SE] getNet]
    if {$net eq "NULL"} {
        error "flop [$best getName] has no scan enable net"
    }
    return $net
}

# Build one cluster: the tie cell, the gates on it, the flop on the clock
# and scan enable. Gates and ties are dont_touch so that repair leaves them.
# The flop is left free, because the tree builder cannot reconnect the CLK
# of a dont_touch instance.
#
# Each gate's output drives the first input of the next gate, and the last
# gate's output the flop's D, with every other input on the tie. Every
# spare pin then has a routed wire and its via to M2 in A0, so that a
# metal-only change reconnects it above M1. A pin first reached in the
# change would get a new via, whose M1 enclosure is a change to the frozen
# M1 (the merge's first B1 trial had 20, all on spare outputs). Every
# node of the chain is a constant.
proc build_cluster {name tx ty cells clock_net scan_enable} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set tie [odb::dbInst_create $block [$db findMaster $::spare_tie] "spare_${name}_tie"]
    set tie_net [odb::dbNet_create $block "spare_${name}_tielo"]
    [$tie findITerm L] connect $tie_net
    lappend ::spare_kept $tie $tie_net
    set count 0
    set chain_net ""
    foreach cell $cells {
        set inst [odb::dbInst_create $block [$db findMaster $cell$::spare_suffix] \
            "spare_${name}_[string tolower $cell]_$count"]
        incr count
        if {[[$inst getMaster] isSequential]} {
            if {$chain_net ne ""} {
                [$inst findITerm D] connect $chain_net
                set chain_net ""
            } else {
                [$inst findITerm D] connect $tie_net
            }
            [$inst findITerm SE] connect $scan_enable
            if {$::env(SPARE_CLOCK) eq "leaf"} {
                [$inst findITerm CLK] connect [spare_clock_net $clock_net]
            } else {
                [$inst findITerm CLK] connect $clock_net
            }
            dict set ::spare_port_clock [$inst getName] $clock_net
        } else {
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                if {$chain_net ne ""} {
                    $iterm connect $chain_net
                    set chain_net ""
                } else {
                    $iterm connect $tie_net
                }
            }
            set chain_net [odb::dbNet_create $block "spare_${name}_chain_$count"]
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} {
                    $iterm connect $chain_net
                }
            }
            lappend ::spare_kept $chain_net
            lappend ::spare_kept $inst
        }
        place_spare $inst $tx $ty
    }
    place_spare $tie $tx $ty
    return $count
}

# Place the beside clusters first, so that they sit closest to their logic
set ::spare_kept {}
set ::spare_port_clock [dict create]
set created 0
set flops 0
foreach anchor $anchors {
    lassign $anchor name x y
    set cells [concat [lrepeat $comparators MAJx2] [lrepeat $comparators INVx2] $beside_extra $::spare_mix]
    incr created [build_cluster $name $x $y $cells \
        [clock_net_near $functional_flops $x $y] \
        [scan_enable_near $functional_flops $x $y]]
    incr flops
}
set index 0
foreach point $points {
    lassign $point x y
    incr created [build_cluster "c$index" $x $y $::spare_mix \
        [clock_net_near $functional_flops $x $y] \
        [scan_enable_near $functional_flops $x $y]]
    incr flops
    incr index
}

# Connect the supplies before dont_touch, which global_connect skips
global_connect
foreach object $::spare_kept {
    $object setDoNotTouch 1
}

set spare_area [expr {[llength $points] * $cluster_area + $extra_area}]
puts [format "Spare cells: %d in %d clusters, %d flops, %.2f um2 (%.2f%% of %.2f um2)" \
    $created [expr {[llength $points] + [llength $anchors]}] $flops $spare_area \
    [expr {100.0 * $spare_area / $logic_area}] $logic_area]

# Splice each spare flop into its chain just ahead of the nearest scan flop
# on the free-running net of the same clock port. The chains stay as
# stitched before global placement, so only these short links are new. Each
# spare inverts like every other stage.
set spliced 0
foreach spare [$block getInsts] {
    if {![string match spare_* [$spare getName]] || ![[$spare getMaster] isSequential]} {
        continue
    }
    set clock_net [dict get $::spare_port_clock [$spare getName]]
    lassign [$spare getLocation] spare_x spare_y
    set best ""
    set best_distance -1
    foreach inst $functional_flops {
        if {[[$inst findITerm CLK] getNet] ne $clock_net || [[$inst findITerm SI] getNet] eq "NULL"} {
            continue
        }
        lassign [$inst getLocation] x y
        set distance [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no scan flop on the clock net of [$spare getName]"
    }
    set next [$best findITerm SI]
    [$spare findITerm SI] connect [$next getNet]
    set link [odb::dbNet_create $block "[$spare getName]_scan"]
    [$spare findITerm QN] connect $link
    $next connect $link
    incr spliced
}
puts "Spare flops spliced into the scan chains: $spliced"
