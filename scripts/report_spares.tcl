# Spare cell report

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_final"}]
set design $::env(DESIGN_NAME)
set database $::env(RESULTS_DIR)/$stage.odb
set table $::env(REPORTS_DIR)/spares_$stage.rst
proc fail {message} {
    puts "SPARES REPORT FAIL: $message"
    exit 1
}

# Read the database
if {![file exists $database]} {
    fail "no database $database"
}
puts "Reporting the spare cells of $design from $database"
read_db $database
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$database holds no block"
}
set dbu [$block getDbUnitsPerMicron]
proc area {master} {
    return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

# Tell a buffer or an inverter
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

# Find whether a net reaches anything but a scan input, through repeaters
proc drives_logic {net} {
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {![string match scan_out* [$bterm getName]]} {
                return 1
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isSequential] && [[$iterm getMTerm] getName] eq "SI"} {
                continue
            }
            if {![is_repeater $master]} {
                return 1
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend frontier [$output getNet]
                }
            }
        }
    }
    return 0
}

# Sort the standard cells. Physical-only cells and the spares' ties count
# neither as cells nor as spares, as in the spare check.
set cell_area 0.0
set spares {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
        continue
    }
    if {![string match spare_* [$inst getName]]} {
        set cell_area [expr {$cell_area + [area $master]}]
    } elseif {[$master getType] eq "CORE"} {
        lappend spares $inst
    }
}
if {$cell_area <= 0} {
    fail "no standard cells other than spares in $design at $stage"
}
if {![llength $spares]} {
    fail "no spare cells (spare_*) in $design at $stage"
}
puts "Classifying [llength $spares] spare cells against [format %.2f $cell_area] um2 of other cells"

# Classify every spare. spares.tcl ties each gate input and each flop's D
# to the TIELOx1 of its own cluster, leaves gate outputs open and links a
# flop's QN only to the next scan input, so a spare counts as used once any
# of those inputs is off its cluster's tie net and chain or its output
# reaches anything but its cluster's chain or a scan input (SI or scan_out)
# through buffers and inverters.
set counts {}
foreach inst $spares {
    set name [$inst getName]
    set master [$inst getMaster]
    set kind [expr {[$master isSequential] ? "flop" : "gate"}]
    if {![regexp {^spare_(.+)_[a-z0-9]+_[0-9]+$} $name -> cluster]} {
        fail "spare $name does not follow spare_CLUSTER_CELL_INDEX"
    }
    set tie [$block findInst spare_${cluster}_tie]
    set tie_net NULL
    if {$tie ne "NULL"} {
        set tie_net [[$tie findITerm L] getNet]
    }
    set used 0
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set chained [expr {$net ne "NULL" && [string match "spare_${cluster}_chain_*" [$net getName]]}]
        if {[$iterm isInputSignal] && ($kind eq "gate" || $pin eq "D") && !$chained} {
            if {$tie_net eq "NULL" || $net ne $tie_net} {
                set used 1
            }
        }
        if {[$iterm isOutputSignal] && $net ne "NULL" && !$chained && [drives_logic $net]} {
            set used 1
        }
    }
    set key [list [$master getName] $kind]
    foreach field {used left used_area left_area} {
        if {![dict exists $counts $key $field]} {
            dict set counts $key $field 0
        }
    }
    set state [expr {$used ? "used" : "left"}]
    dict set counts $key $state [expr {[dict get $counts $key $state] + 1}]
    dict set counts $key ${state}_area [expr {[dict get $counts $key ${state}_area] + [area $master]}]
}

# Write the table
set rule "=======================  =====  ====  ====  ==========  =========="
set lines [list \
    ".. Written by scripts/report_spares.tcl from $database" \
    "" \
    $rule \
    [format "%-23s  %-5s  %-4s  %-4s  %-10s  %s" Master Kind Used Left "Used (um2)" "Left (um2)"] \
    $rule]
set total [dict create used 0 left 0 used_area 0.0 left_area 0.0]
foreach key [lsort -index 0 [dict keys $counts]] {
    set row [dict get $counts $key]
    lappend lines [format "%-23s  %-5s  %-4d  %-4d  %-10.3f  %.3f" {*}$key \
        [dict get $row used] [dict get $row left] [dict get $row used_area] [dict get $row left_area]]
    foreach field {used left used_area left_area} {
        dict set total $field [expr {[dict get $total $field] + [dict get $row $field]}]
    }
}
lappend lines $rule
lappend lines "" "===========  =====  ==========  ================" \
    [format "%-11s  %-5s  %-10s  %s" Spares Count "Area (um2)" "Share of cells"] \
    "===========  =====  ==========  ================"
set all_area [expr {[dict get $total used_area] + [dict get $total left_area]}]
foreach label {used left all} count [list [dict get $total used] [dict get $total left] \
        [expr {[dict get $total used] + [dict get $total left]}]] \
        spare_area [list [dict get $total used_area] [dict get $total left_area] $all_area] {
    lappend lines [format "%-11s  %-5d  %-10.3f  %.2f%%" $label $count $spare_area \
        [expr {100.0 * $spare_area / $cell_area}]]
}
lappend lines "===========  =====  ==========  ================" "" \
    [format "The share is of %.3f um2, the standard cells of %s other than the spares, fillers, taps and decaps." \
        $cell_area $design]
file mkdir [file dirname $table]
set channel [open $table w]
puts $channel [join $lines \n]
close $channel
puts [join [lrange $lines 2 end] \n]
puts "SPARES REPORT DONE: [dict get $total used] used and [dict get $total left] left in $design at $stage, table in $table"
