# B1 spare-cell ECO

source $::env(SCRIPTS_DIR)/load.tcl

# Read the level's routed A0 database and its constraints
proc load_a0 {} {
    source_env_var_if_exists PLATFORM_TCL
    source $::env(SCRIPTS_DIR)/read_liberty.tcl
    read_db $::env(A0_RESULTS)/6_final.odb
    read_sdc $::env(A0_RESULTS)/6_final.sdc
    source $::env(PLATFORM_DIR)/setRC.tcl
    set ::block [ord::get_db_block]
    set ::touched [dict create]
    set ::wired {}
    set ::avoided [expr {[info exists ::env(B1_AVOIDED)] ? $::env(B1_AVOIDED) : {}}]
    set ::round [expr {[info exists ::env(B1_ROUND)] ? $::env(B1_ROUND) : 1}]
    set ::eco_script [info script]
    set ::spare_use [dict create]
    set ::removed {}
    record_m1
    puts "ECO: read $::env(A0_RESULTS)/6_final.odb, [dict size $::a0_m1] nets with M1 shapes"
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc wire_signature {wire} {
    set data {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        lappend data [$wire getOpcode $index] [$wire getData $index]
    }
    return $data
}

proc touch {net} {
    dict set ::touched [$net getName] $net
}

# Find a register bit by its RTL name, e.g. tree0_12[19]
proc register {name} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[string first "$name\$" [plain [$inst getName]]] == 0 && [[$inst getMaster] isSequential]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "register $name matches [llength $found] cells"
    }
    return [lindex $found 0]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] drives no net"
}

proc is_scan_input {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI" && [[[$iterm getInst] getMaster] isSequential]}]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc loads {net} {
    set result {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend result $iterm
        }
    }
    return $result
}

# Tell whether a pin leads to scan inputs only, through buffers
proc scan_only {iterm} {
    if {[is_scan_input $iterm]} {
        return 1
    }
    set inst [$iterm getInst]
    if {![is_buffer $inst]} {
        return 0
    }
    foreach next [loads [output_net $inst]] {
        if {![scan_only $next]} {
            return 0
        }
    }
    return 1
}

proc move_pin {iterm net} {
    touch [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    touch $net
}

# Hand every functional load of a net to a new net. Scan inputs stay on the
# old net, also those behind a buffer that now carries the new net, so that
# each chain still shifts the register itself.
proc move_loads {from to} {
    set moved 0
    foreach iterm [loads $from] {
        if {[scan_only $iterm] || [[$iterm getInst] getName] in $::wired} {
            continue
        }
        move_pin $iterm $to
        incr moved
        set inst [$iterm getInst]
        if {[is_buffer $inst]} {
            keep_scan [output_net $inst] $from
        }
    }
    return $moved
}

proc keep_scan {net source} {
    foreach iterm [loads $net] {
        if {[scan_only $iterm]} {
            move_pin $iterm $source
            puts "ECO: scan input [plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName] back on [plain [$source getName]]"
        } elseif {[is_buffer [$iterm getInst]]} {
            keep_scan [output_net [$iterm getInst]] $source
        }
    }
}

# Find the centre of the functional loads on some nets, through buffers
proc sinks {net} {
    set result {}
    foreach iterm [loads $net] {
        if {[is_scan_input $iterm]} {
            continue
        }
        if {[is_buffer [$iterm getInst]]} {
            lappend result {*}[sinks [output_net [$iterm getInst]]]
        } else {
            lappend result $iterm
        }
    }
    return $result
}

proc centre {nets} {
    set x 0.0
    set y 0.0
    set count 0
    foreach net $nets {
        foreach iterm [sinks $net] {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
            incr count
        }
    }
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc is_chain {net} {
    return [expr {$net ne "NULL" && [string match spare_*_chain_* [$net getName]]}]
}

# A spare is free while every input is on its cluster's tie net or chain,
# and its output drives nothing or the chain
proc free_spare {inst} {
    if {![string match spare_* [$inst getName]] || [$inst getName] in $::wired || [$inst getName] in $::avoided} {
        return 0
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isSpecial]} {
            continue
        }
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && ![is_chain $net] && [llength [loads $net]]} {
            return 0
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || !([string match spare_*_tielo [$net getName]] || [is_chain $net]))} {
            return 0
        }
    }
    return 1
}

# Take a spare out of its cluster's chain. A0 links each spare's output to
# the next spare's first input, so that every spare pin already has its
# via to M2. The gate before this one now drives the gate after it, and
# both keep their pins' vias. Without a gate before, the one after goes to
# the tie net.
proc unchain_spare {inst tie} {
    set in_chain NULL
    set out_chain NULL
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [is_chain [$iterm getNet]]} {
            set in_chain [$iterm getNet]
        }
        if {[$iterm isOutputSignal] && [is_chain [$iterm getNet]]} {
            set out_chain [$iterm getNet]
        }
    }
    if {$out_chain eq "NULL"} {
        return
    }
    set next [lindex [loads $out_chain] 0]
    set target [expr {$in_chain ne "NULL" ? $in_chain : $tie}]
    foreach net [list $out_chain $target $tie] {
        $net setDoNotTouch 0
    }
    set next_inst [$next getInst]
    set next_kept [$next_inst isDoNotTouch]
    $next_inst setDoNotTouch 0
    move_pin $next $target
    $next_inst setDoNotTouch $next_kept
    if {$in_chain ne "NULL"} {
        foreach iterm [$in_chain getITerms] {
            if {[$iterm getInst] eq $inst} {
                move_pin $iterm $tie
            }
        }
    }
    foreach iterm [$out_chain getITerms] {
        $iterm disconnect
    }
    if {[$out_chain getWire] ne "NULL"} {
        odb::dbWire_destroy [$out_chain getWire]
    }
    dict unset ::touched [$out_chain getName]
    set name [$out_chain getName]
    lappend ::removed $name
    odb::dbNet_destroy $out_chain
    $target setDoNotTouch 1
    $tie setDoNotTouch 1
    puts "ECO: [$inst getName] taken out of its chain ([plain $name]), [plain [[$next getInst] getName]]/[[$next getMTerm] getName] on [plain [$target getName]]"
}

# Index the M2 wires and first-layer vias of every net as rectangles, in
# buckets of 2 um. A0 routed over the spares freely, and the detailed
# router cannot reach a pin under such wires without moving them: on the
# merge a majority gate's output with one free track left stayed shorted to
# an M2 wire of _2044_.
proc index_wires {} {
    set half 9
    set pad 23
    set ::bucket [expr {2 * [$::block getDbUnitsPerMicron]}]
    set ::wire_index [dict create]
    foreach net [$::block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            continue
        }
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set last {}
        while {[set op [$decoder next]] != 12} {
            set rect {}
            switch $op {
                0 - 1 - 2 {
                    set layer [[$decoder getLayer] getName]
                    set last {}
                }
                4 - 5 {
                    set point [lrange [$decoder getPoint] 0 1]
                    if {$layer eq "M2" && [llength $last]} {
                        lassign $last x0 y0
                        lassign $point x1 y1
                        set rect [list [expr {min($x0, $x1) - $half}] [expr {min($y0, $y1) - $half}] \
                            [expr {max($x0, $x1) + $half}] [expr {max($y0, $y1) + $half}]]
                    }
                    set last $point
                }
                7 {
                    if {[[[$decoder getTechVia] getBottomLayer] getName] eq "M1" && [llength $last]} {
                        lassign $last x0 y0
                        set rect [list [expr {$x0 - $pad}] [expr {$y0 - $pad}] [expr {$x0 + $pad}] [expr {$y0 + $pad}]]
                    }
                    set layer [[$decoder getLayer] getName]
                }
            }
            if {[llength $rect]} {
                lassign $rect x0 y0 x1 y1
                for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
                    for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
                        dict lappend ::wire_index "$i $j" [list [$net getName] {*}$rect]
                    }
                }
            }
        }
    }
}

proc wires_over {box nets} {
    if {![info exists ::wire_index]} {
        index_wires
    }
    lassign $box x0 y0 x1 y1
    set found {}
    for {set i [expr {$x0 / $::bucket}]} {$i <= $x1 / $::bucket} {incr i} {
        for {set j [expr {$y0 / $::bucket}]} {$j <= $y1 / $::bucket} {incr j} {
            if {![dict exists $::wire_index "$i $j"]} {
                continue
            }
            foreach shape [dict get $::wire_index "$i $j"] {
                lassign $shape name sx0 sy0 sx1 sy1
                if {$name ni $nets && $sx1 > $x0 && $sx0 < $x1 && $sy1 > $y0 && $sy0 < $y1} {
                    lappend found $shape
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Place a pin's shapes in the block, for the row orientations, on one
# layer or on all
proc pin_shapes {inst mterm {layer ""}} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set box [$inst getBBox]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
            if {$layer ne "" && [[$shape getTechLayer] getName] ne $layer} {
                continue
            }
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            if {[$inst getOrient] in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            if {[$inst getOrient] in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            lappend shapes [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
        }
    }
    return $shapes
}

# Count the M2 tracks on which a pin can still be reached, with room for
# the via pad on either side
proc free_tracks {inst pin} {
    set iterm [$inst findITerm $pin]
    set own [dict keys $::touched]
    if {[$iterm getNet] ne "NULL"} {
        lappend own [[$iterm getNet] getName]
    }
    if {![info exists ::m2_tracks]} {
        set grid [$::block findTrackGrid [[[ord::get_db] getTech] findLayer M2]]
        set ::m2_tracks [lsort -integer -unique [$grid getGridY]]
    }
    set free {}
    foreach shape [pin_shapes $inst [$iterm getMTerm]] {
        lassign $shape x0 y0 x1 y1
        set x [expr {($x0 + $x1) / 2}]
        foreach y $::m2_tracks {
            if {$y < $y0 || $y > $y1} {
                continue
            }
            if {![llength [wires_over [list [expr {$x - 50}] [expr {$y - 9}] [expr {$x + 50}] [expr {$y + 9}]] $own]]} {
                lappend free $y
            }
        }
    }
    return [llength [lsort -unique $free]]
}

# Take the nearest free spare whose pins can each be reached on two M2
# tracks or more, or else the one whose worst pin has the most. Spares
# with crowded A0 vias are passed over.
proc nearest_spare {master point pins} {
    lassign $point x y
    set candidates {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master || ![free_spare $inst]} {
            continue
        }
        set box [$inst getBBox]
        set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $x) + abs(([$box yMin] + [$box yMax]) / 2.0 - $y)}]
        lappend candidates [list $distance $inst]
    }
    if {![llength $candidates]} {
        error "no free $master spare"
    }
    set best ""
    set best_free -1
    foreach candidate [lrange [lsort -real -index 0 $candidates] 0 7] {
        set inst [lindex $candidate 1]
        set crowded [crowded_pins $inst $pins]
        if {$crowded ne ""} {
            puts "ECO: [$inst getName] skipped, A0 vias of pins $crowded on one M2 track"
            continue
        }
        set worst -1
        foreach pin $pins {
            set free [free_tracks $inst $pin]
            if {$worst < 0 || $free < $worst} {
                set worst $free
                set worst_pin $pin
            }
        }
        if {$worst < 2} {
            puts "ECO: [$inst getName] skipped, pin $worst_pin reachable on $worst M2 tracks"
        }
        if {$worst > $best_free} {
            set best $inst
            set best_free $worst
        }
        if {$worst >= 2} {
            break
        }
    }
    if {$best eq ""} {
        error "no usable $master spare near ($x, $y)"
    }
    return $best
}

# Reserve the nearest usable spare of a master for the given pins
proc take_spare {master point pins} {
    set inst [nearest_spare $master $point $pins]
    lappend ::wired [$inst getName]
    return $inst
}

proc spare_centre {insts} {
    set x 0.0
    set y 0.0
    foreach inst $insts {
        set box [$inst getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
    return [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
}

# Wire a spare gate: each listed input leaves the tie net for its signal,
# and the output drives a new net. Inputs left out stay tied.
proc wire_spare {inst output pins} {
    set dbu [$::block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    $inst setDoNotTouch 0
    regexp {^(spare_.+)_[a-z0-9]+_[0-9]+$} [$inst getName] -> cluster
    unchain_spare $inst [$::block findNet ${cluster}_tielo]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        set tie [$iterm getNet]
        $tie setDoNotTouch 0
        move_pin $iterm $net
        $tie setDoNotTouch 1
    }
    dict set ::spare_use [$inst getName] [list $output $pins]
    set net [$::block findNet $output]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $output]
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $net
        }
    }
    touch $net
    $inst setDoNotTouch 1
    set inputs {}
    foreach {pin signal} $pins {
        lappend inputs "$pin=[plain [$signal getName]]"
    }
    puts [format "ECO: %-28s %-20s at (%.2f, %.2f) um  %s -> %s" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [join $inputs " "] $output]
    return $net
}

source $::env(PROJECT_DIR)/flow/lib/wire_type.tcl


# Name the wired spare of a net nearest its violation that has another
# usable spare of its master, or return nothing
proc spare_to_avoid {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        return ""
    }
    set order {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$inst getName] in $::wired} {
            lappend order [list [violation_distance $inst $name] $inst]
        }
    }
    set seen {}
    foreach item [lsort -real -index 0 $order] {
        set inst [lindex $item 1]
        if {$inst in $seen} {
            continue
        }
        lappend seen $inst
        lassign [dict get $::spare_use [$inst getName]] output pins
        set used [dict keys $pins]
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend used [[$iterm getMTerm] getName]
            }
        }
        lappend ::avoided [$inst getName]
        set other [catch {nearest_spare [[$inst getMaster] getName] [spare_centre [list $inst]] $used}]
        set ::avoided [lrange $::avoided 0 end-1]
        if {!$other} {
            return [$inst getName]
        }
        puts "ECO: [$inst getName] kept, no other usable [[$inst getMaster] getName] spare"
    }
    return ""
}

# Count the violations in a router report that involve a touched net
proc touched_violations {file} {
    set ours 0
    set others 0
    set nets {}
    set ::violation_points [dict create]
    set dbu [$::block getDbUnitsPerMicron]
    set names {}
    set report [open $file]
    foreach line [split [read $report] \n] {
        if {[regexp {^\s*bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x0 y0 x1 y1]} {
            foreach name $names {
                dict lappend ::violation_points $name [list [expr {($x0 + $x1) / 2.0 * $dbu}] [expr {($y0 + $y1) / 2.0 * $dbu}]]
            }
            set names {}
            continue
        }
        if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
            continue
        }
        set found 0
        set names {}
        foreach source $sources {
            if {[regexp {^net:(.*)$} $source -> name]} {
                lappend names $name
                if {[dict exists $::touched $name]} {
                    set found 1
                }
            }
        }
        if {$found} {
            lappend nets {*}$names
            incr ours
            puts "ECO: violation on$sources"
        } else {
            incr others
            set names {}
        }
    }
    close $report
    return [list $ours $others [lsort -unique $nets]]
}

# Distance from a cell to the nearest violation of a net
proc violation_distance {inst name} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set best 1e18
    if {[dict exists $::violation_points $name]} {
        foreach point [dict get $::violation_points $name] {
            lassign $point px py
            set best [expr {min($best, abs($px - $x) + abs($py - $y))}]
        }
    }
    return $best
}

# List a net's shapes on M1 by place alone, first-layer vias by their cut
proc m1_items {net} {
    if {[$net getWire] eq "NULL"} {
        return {}
    }
    set items {}
    set layer ""
    set last {}
    set points [dict create]
    foreach record [wire_ops $net] {
        switch [lindex $record 0] {
            path {
                set layer [[lindex $record 1] getName]
                set last {}
            }
            junction {
                set last [dict get $points [lindex $record 1]]
                set layer [[lindex $record 2] getName]
            }
            point - point_ext {
                set point [lrange $record 2 3]
                if {$layer eq "M1" && [llength $last]} {
                    lappend items "M1 wire from ([join $last {, }]) to ([join $point {, }])"
                }
                set last $point
                dict set points [lindex $record 1] $point
            }
            via - tech_via {
                set via [lindex $record 2]
                set bottom [[$via getBottomLayer] getName]
                if {$bottom eq "M1"} {
                    lappend items "[$via getName] at ([join $last {, }])"
                }
                set layer [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
                dict set points [lindex $record 1] $last
            }
            rect {
                if {$layer eq "M1"} {
                    lassign $last x y
                    lassign [lrange $record 1 4] x0 y0 x1 y1
                    lappend items "M1 patch ([expr {$x + $x0}], [expr {$y + $y0}]) ([expr {$x + $x1}], [expr {$y + $y1}])"
                }
            }
        }
    }
    return $items
}

# Record A0's M1 shapes by net, and its first-layer vias in buckets of
# 2 um by x
proc record_m1 {} {
    set ::a0_m1 [dict create]
    set ::a0_cuts [dict create]
    foreach net [$::block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set items [m1_items $net]
        if {![llength $items]} {
            continue
        }
        dict set ::a0_m1 [$net getName] $items
        foreach item $items {
            if {[regexp {^VIA12 at \((-?\d+), (-?\d+)\)$} $item -> x y]} {
                dict lappend ::a0_cuts [expr {$x / 2000}] [list $x $y]
            }
        }
    }
}

# Find the places of A0's first-layer vias on a pin
proc a0_vias_on {inst mterm} {
    set found {}
    foreach shape [pin_shapes $inst $mterm M1] {
        lassign $shape x0 y0 x1 y1
        for {set bucket [expr {$x0 / 2000}]} {$bucket <= $x1 / 2000} {incr bucket} {
            if {![dict exists $::a0_cuts $bucket]} {
                continue
            }
            foreach point [dict get $::a0_cuts $bucket] {
                lassign $point x y
                if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                    lappend found $point
                }
            }
        }
    }
    return [lsort -unique $found]
}

# Name two pins of a gate whose A0 vias sit on one M2 track closer than
# 90 nm, or return nothing. As the pins take different nets, each via can
# leave on one side only: on the merge the router could reach neither
# spare_beside_majx2_1/C, 54 nm from B, nor spare_beside_majx2_3/C, 72 nm
# from B, without a cut short, while 90 nm routed on both blocks.
proc crowded_pins {inst pins} {
    set vias {}
    foreach pin $pins {
        foreach point [a0_vias_on $inst [[$inst findITerm $pin] getMTerm]] {
            lappend vias [list $pin {*}$point]
        }
    }
    foreach first $vias {
        foreach second $vias {
            lassign $first pin1 x1 y1
            lassign $second pin2 x2 y2
            if {$pin1 ne $pin2 && $y1 == $y2 && abs($x1 - $x2) < 90} {
                return "$pin1 and $pin2, [expr {abs($x1 - $x2)}] nm apart"
            }
        }
    }
    return ""
}

# Collect A0's M1 shapes on the nets that the ECO touched or removed
proc a0_touched_m1 {} {
    set items {}
    foreach name [concat [dict keys $::touched] $::removed] {
        if {[dict exists $::a0_m1 $name]} {
            foreach item [dict get $::a0_m1 $name] {
                lappend items [list $item $name]
            }
        }
    }
    return $items
}

# Cut a rectangle out of some, leaving up to four pieces of each
proc cut_out {rects window} {
    lassign $window wx0 wy0 wx1 wy1
    set pieces {}
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$wx0 >= $x1 || $wx1 <= $x0 || $wy0 >= $y1 || $wy1 <= $y0} {
            lappend pieces $rect
            continue
        }
        if {$wy0 > $y0} {
            lappend pieces [list $x0 $y0 $x1 $wy0]
        }
        if {$wy1 < $y1} {
            lappend pieces [list $x0 $wy1 $x1 $y1]
        }
        set low [expr {max($y0, $wy0)}]
        set high [expr {min($y1, $wy1)}]
        if {$wx0 > $x0} {
            lappend pieces [list $x0 $low $wx0 $high]
        }
        if {$wx1 < $x1} {
            lappend pieces [list $wx1 $low $x1 $high]
        }
    }
    return $pieces
}

# Leave each touched pin only the via places that A0 had. The detailed
# router may take any access point of a pin, the preferred one first, and
# moved 43 of A0's vias on the merge, each an M1 change. V1 blockages
# cover the rest of the pin's M1, 1 nm more than a cut space (18 nm) from
# each A0 cut and from the cell's own V1. The router counts a cut blockage
# as a cost, not a wall, so a via on one is reported as a cut short on a
# touched net. The blockages are removed after routing.
proc guard_pins {} {
    set cut [[ord::get_db_tech] findLayer V1]
    set clear 28
    set guards {}
    set pins 0
    dict for {name net} $::touched {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set mterm [$iterm getMTerm]
            set shapes [pin_shapes $inst $mterm M1]
            if {![llength $shapes]} {
                continue
            }
            set windows {}
            foreach point [a0_vias_on $inst $mterm] {
                lassign $point x y
                lappend windows [list [expr {$x - $clear}] [expr {$y - $clear}] [expr {$x + $clear}] [expr {$y + $clear}]]
            }
            if {![llength $windows] && ![llength [pin_shapes $inst $mterm M2]]} {
                puts "ECO: [plain [$inst getName]]/[$mterm getName] had no VIA12 in A0, left open"
                continue
            }
            foreach shape [pin_shapes $inst $mterm V1] {
                lassign $shape x0 y0 x1 y1
                lappend windows [list [expr {$x0 - 19}] [expr {$y0 - 19}] [expr {$x1 + 19}] [expr {$y1 + 19}]]
            }
            set rects $shapes
            foreach window $windows {
                set rects [cut_out $rects $window]
            }
            foreach rect $rects {
                lappend guards [odb::dbObstruction_create $::block $cut {*}$rect]
            }
            incr pins
        }
    }
    puts "ECO: $pins touched pins held to A0's vias by [llength $guards] V1 blockages"
    return $guards
}

# Compare the touched nets' M1 with A0's by place. A via that stays in
# place while its pin changes nets is no change.
proc check_m1 {} {
    set count [dict create]
    foreach entry [a0_touched_m1] {
        dict incr count [lindex $entry 0] -1
    }
    set now {}
    dict for {name net} $::touched {
        foreach item [m1_items $net] {
            dict incr count $item
            lappend now [list $item $name]
        }
    }
    set changes 0
    foreach {list word} [list $now new [a0_touched_m1] gone] {
        foreach entry $list {
            lassign $entry item name
            set left [dict get $count $item]
            if {($word eq "new" && $left > 0) || ($word eq "gone" && $left < 0)} {
                puts "ECO: M1 change, $item $word on [plain $name]"
                dict set count $item [expr {$left > 0 ? $left - 1 : $left + 1}]
                incr changes
            }
        }
    }
    return $changes
}

# Route the touched nets again and write the B1 fill stage
proc route_and_write {} {
    set block $::block
    puts "ECO: [llength $::wired] spare gates wired, [dict size $::touched] nets touched"

    # Record every other net's wires, to prove that routing keeps them
    set kept [dict create]
    foreach net [$block getNets] {
        if {![dict exists $::touched [$net getName]] && [$net getWire] ne "NULL"} {
            dict set kept [$net getName] [wire_signature [$net getWire]]
        }
    }

    # Give the touched nets new guides, then take away their wires only
    global_route -end_incremental
    dict for {name net} $::touched {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # Fix the wires of every other net for the detailed router, which then
    # moves only the touched nets. Read back from the A0 database, clock
    # nets on their non-default rule show spacing violations to the rails
    # and their neighbours, and the router's repair passes ripped up 38
    # routed nets of the merge (clk among them) for those. Its first three
    # passes keep routed nets, but a short that they leave beside a spare
    # needs the repair passes. The router takes a net as fixed from its
    # wire's path type, not from the net's, so the wires are encoded again
    # and restored afterwards.
    set arguments [list -output_drc $::env(REPORTS_DIR)/6_b1_eco_drc.rpt -droute_end_iter 30 -verbose 1]
    foreach {variable option} {dbProcessNode -db_process_node VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer
        VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
        if {[env_var_exists_and_non_empty $variable]} {
            lappend arguments $option $::env($variable)
        }
    }

    # Allow 30 passes. With the pins held to A0's vias the merge needed five,
    # and a cut short beside two crowded vias was still left after 30.
    set fixed {}
    dict for {name data} $kept {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && [first_path_type $net] eq "ROUTED"} {
            recode_wire $net FIXED
            lappend fixed $net
        }
    }
    puts "ECO: routing round $::round, [llength $fixed] routed nets fixed for the detailed router"
    set guards [guard_pins]
    detailed_route {*}$arguments
    foreach guard $guards {
        odb::dbObstruction_destroy $guard
    }
    foreach net $fixed {
        recode_wire $net ROUTED
    }
    lassign [touched_violations $::env(REPORTS_DIR)/6_b1_eco_drc.rpt] violations kept_violations nets

    # Give up the spare nearest each violation and start again from A0 in a
    # new session. A second detailed_route in one session keeps the router's
    # own copy of the design: it reads the wires and pins again, but keeps
    # the first call's V1 blockages and its fixed mark on every net that was
    # fixed then. On the merge the chain and tie nets first touched by a
    # replacement were left without wires, so their A0 vias were lost.
    if {$violations > 0 && $::round < 3} {
        set avoid {}
        foreach name $nets {
            set spare [spare_to_avoid $name]
            if {$spare ne "" && $spare ni $avoid} {
                lappend avoid $spare
            }
        }
        if {[llength $avoid]} {
            set ::env(B1_AVOIDED) [concat $::avoided $avoid]
            set ::env(B1_ROUND) [expr {$::round + 1}]
            puts "ECO: [join $avoid {, }] given up, round $::env(B1_ROUND) starts again from A0"
            flush stdout
            exec {*}$::env(OPENROAD_CMD) -no_splash $::eco_script >@ stdout 2>@ stderr
            return
        }
    }

    set unrouted 0
    dict for {name net} $::touched {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        if {[$net getWire] eq "NULL"} {
            puts "ECO: $name has no wire"
            incr unrouted
        }
    }
    set changed 0
    dict for {name data} $kept {
        set net [$block findNet $name]
        if {[dict exists $::touched $name] || $name in $::removed} {
            continue
        }
        if {$net eq "NULL" || [$net getWire] eq "NULL" || [wire_signature [$net getWire]] ne $data} {
            if {$changed < 10} {
                puts "ECO: wire of $name changed"
            }
            incr changed
        }
    }
    set m1_changes [check_m1]
    puts "ECO: [llength $::wired] spare gates wired, [dict size $::touched] nets touched"
    puts "ECO: $violations routing violations on touched nets, $kept_violations on A0's wires,\
        $unrouted touched nets unrouted, $changed other nets rerouted"
    puts "ECO: $m1_changes M1 changes against A0 on the touched nets"

    # Refuse a database whose M1 differs from A0, since B1 is metal-only
    # above M1
    if {$m1_changes > 0} {
        error "ECO routing changes M1"
    }

    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
    file copy -force $::env(RESULTS_DIR)/6_1_fill.sdc $::env(RESULTS_DIR)/6_final.sdc
    if {$violations > 0 || $unrouted > 0 || $changed > 0} {
        error "ECO routing is not clean"
    }
}
