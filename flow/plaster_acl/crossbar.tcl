# Key crossbar region

# Find the key crossbar: every cell in the input cone of the lookup bus
# registers, back to the first registers or ports
proc crossbar_cone {} {
    set block [ord::get_db_block]
    set cone [dict create]
    set pending {}
    foreach inst [$block getInsts] {
        if {[string match lookup_data* [$inst getName]]} {
            lappend pending $inst
        }
    }
    while {[llength $pending]} {
        set inst [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} {
                continue
            }
            foreach driver [[$pin getNet] getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set source [$driver getInst]
                set master [$source getMaster]
                if {[$master isSequential] || [$master isBlock] || [dict exists $cone [$source getName]]} {
                    continue
                }
                dict set cone [$source getName] $source
                lappend pending $source
            }
        }
    }
    return [dict values $cone]
}

# Give the crossbar, its profiles and the registers on either side a band
# of the west column centred on the middle channel, where the lookup bus
# leaves. It is sized from their synthesised area at the density
# CROSSBAR_DENSITY, which leaves room for scan flops, input buffers, timing
# repair and the crossbar's wires, and spans the whole column width.
# Returns its south and north edges in um.
proc crossbar_region {width centre} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set members [crossbar_cone]
    foreach inst [$block getInsts] {
        foreach pattern {header* profile_hot* lookup_* side_* u_key_crossbar.profile*} {
            if {[string match $pattern [$inst getName]]} {
                lappend members $inst
                break
            }
        }
    }
    set area 0.0
    foreach inst $members {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
    set height [snap_up [expr {$area / $::env(CROSSBAR_DENSITY) / $width}] $::grid_y]
    set y0 [snap_down [expr {$centre - $height / 2}] $::grid_y]
    set y1 [expr {$y0 + $height}]
    puts [format "Crossbar region: %d cells, %.1f um2, y %.3f to %.3f um, %.1f um wide" \
        [llength $members] $area $y0 $y1 $width]
    return [list $y0 $y1]
}
