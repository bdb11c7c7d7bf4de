# Placement checks: constraints, macros and supplies

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "3_place"}]
set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "FAIL: $message"
}

# Read the placed design with the slow Liberty
source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(SET_RC_TCL)
set block [ord::get_db_block]
puts "Checking $::env(DESIGN_NAME) at $stage"

# Record every query of the committed SDC that matches nothing
set ::empty_queries {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
    rename ::$command ::check_original_$command
    proc ::$command {args} [string map [list COMMAND $command] {
        set found [::check_original_COMMAND {*}$args]
        if {![llength $found] && "-quiet" ni $args} {
            lappend ::empty_queries "COMMAND $args"
        }
        return $found
    }]
}
read_sdc $::env(SDC_FILE)
foreach query $::empty_queries {
    fail "constraint matches nothing: $query"
}
puts "SDC read: [llength $::empty_queries] queries matched nothing"

# Find unconstrained endpoints and missing delays
estimate_parasitics -placement
set errors [sta::check_timing_cmd 1 1 1 1 1 1 1]
foreach error $errors {
    fail "[lindex $error 0] [lrange $error 1 5]"
}
puts "Timing setup: [llength $errors] problems"

# Check that macros are fixed, inside and on grid
set core [$block getCoreArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fail "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        fail "macro $name is off the manufacturing grid"
    }
}
foreach first $macros {
    foreach second $macros {
        if {[string compare [$first getName] [$second getName]] >= 0} {
            continue
        }
        set a [$first getBBox]
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            fail "macros [$first getName] and [$second getName] overlap"
        }
    }
}
puts "Macros: [llength $macros] checked"

# Check standard cell legality
if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

# Check supply pins and the grid
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr open_supplies
            if {$open_supplies <= 10} {
                fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$open_supplies > 10} {
    fail "[expr {$open_supplies - 10}] more supply pins are open"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "power grid of $net: $message"
    }
}

# Count the flops of kept status registers
set listing $::env(OBJECTS_DIR)/kept_status.txt
if {![file exists $listing]} {
    fail "no list of kept status registers at $listing"
} else {
    set handle [open $listing]
    set kept [split [string trim [read $handle]] \n]
    close $handle
    set flop_names {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match DFF* $master] || [string match SDF* $master]} {
            lappend flop_names [string map {\\ {}} [$inst getName]]
        }
    }
    set registers 0
    foreach entry $kept {
        if {$entry eq ""} {
            continue
        }
        lassign $entry path width
        set register [lindex [split $path /] end]
        set bits [llength [lsearch -all -glob $flop_names "*$register\\\[*"]]
        if {$width == 1} {
            incr bits [llength [lsearch -all -glob $flop_names "*$register\$*"]]
        }
        if {$bits < $width} {
            fail "kept register $path has $bits of its $width flops left"
        }
        incr registers
    }
    puts "Kept status registers: $registers checked"
}

if {[llength $failures]} {
    puts "CHECK FAIL: [llength $failures] problems in $::env(DESIGN_NAME)"
    exit 1
}
puts "CHECK PASS: $::env(DESIGN_NAME) constraints, macros and supplies"
