# Detailed route mend

# Route again the nets of each violation that the router left. The tree
# engine's router reached 15 violations in 23 iterations and kept them for
# four more, at the level-2 memory's pin corner and the north band above
# it. Here the wires of every net in a violation, and of every net on a
# cell within MEND_REACH um of one, are removed, and the router runs again
# from the routed database with every guide, so that every net stays free
# to move. A trial on the routed merge with two nets removed went from 77
# violations in the first iteration to none in the sixth. With the guides
# of all other nets cleared, so that their wires stayed fixed, 173 nets
# removed around two points did not get below 161 violations. Run on a
# routed database with route_mend_run.tcl, or after an ECO's route with
# ::mend_report naming its violation report.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
if {[info exists ::mend_report]} {
    set report $::mend_report
} else {
    set report $::env(REPORTS_DIR)/5_route_drc.rpt
}
set reach [expr {round($::env(MEND_REACH) * $dbu)}]
set rounds $::env(MEND_ROUNDS)
set route_args [list -verbose 1]
if {[info exists ::env(DETAILED_ROUTE_END_ITERATION)]} {
    lappend route_args -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
}

source [file join [file dirname [info script]] read_violations.tcl]

# Collect the signal nets of a cell
proc signal_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            lappend nets $net
        }
    }
    return $nets
}

for {set round 1} {$round <= $rounds} {incr round} {
    set violations [read_violations $report]
    puts "Route mend round $round: [llength $violations] violations in $report"
    if {![llength $violations]} {
        break
    }

    # Find the nets to route again
    set nets [dict create]
    foreach violation $violations {
        lassign $violation type sources x0 y0 x1 y1 layer
        foreach source [split [string trim $sources] " "] {
            if {[regexp {^net:(.*)$} $source -> name]} {
                set net [$block findNet $name]
                if {$net eq "NULL"} {
                    set net [$block findNet [string map {\\ {}} $name]]
                }
                if {$net eq "NULL"} {
                    error "route mend: no net $name"
                }
                if {![$net isSpecial]} {
                    dict set nets [$net getName] $net
                }
            }
        }
        set box [odb::Rect]
        set xl [expr {round($x0 * $dbu) - $reach}]
        set yl [expr {round($y0 * $dbu) - $reach}]
        set xh [expr {round($x1 * $dbu) + $reach}]
        set yh [expr {round($y1 * $dbu) + $reach}]
        foreach inst [$block getInsts] {
            if {[[$inst getMaster] getType] ne "CORE"} {
                continue
            }
            set cell [$inst getBBox]
            if {[$cell xMax] < $xl || [$cell xMin] > $xh || [$cell yMax] < $yl || [$cell yMin] > $yh} {
                continue
            }
            foreach net [signal_nets $inst] {
                dict set nets [$net getName] $net
            }
        }
    }

    # Remove their wires and route them again
    set removed 0
    dict for {name net} $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr removed
        }
    }
    puts "Route mend round $round: wires of $removed nets removed"
    detailed_route -output_drc $report {*}$route_args
}

set left [llength [read_violations $report]]
puts "Route mend: $left violations left"
if {$left} {
    error "route mend: $left violations left after $rounds rounds"
}
