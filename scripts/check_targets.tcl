# Level targets
# usage: CHECK_DB=LEVEL.odb [CHECK_FLOORPLAN=2_floorplan.odb] [CHECK_SPEF=SS.spef CHECK_VIEWS=results/asap7]
#        openroad -no_splash -exit scripts/check_targets.tcl

set root [file dirname [file dirname [file normalize [info script]]]]
set failures 0
proc judge {figure value limit passed} {
    set verdict [expr {$passed ? "PASS" : "FAIL"}]
    if {!$passed} {
        incr ::failures
    }
    puts [format "%-44s %-16s %-22s %s" $figure $value $limit $verdict]
}
proc refuse {message} {
    puts "CHECK FAIL: $message"
    exit 1
}
proc need_file {path} {
    if {![file isfile $path]} {
        refuse "missing $path"
    }
    return $path
}

if {![info exists ::env(CHECK_DB)]} {
    refuse "CHECK_DB names no database"
}
read_db [need_file $::env(CHECK_DB)]
set block [ord::get_db_block]
set design [$block getName]
set dbu [$block getDbUnitsPerMicron]
puts "Checking the targets of $design in $::env(CHECK_DB)"

# Count the SLVT share of cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    if {[string match *_SL $name]} {
        incr slvt
    }
}
if {!$cells} {
    refuse "$design has no standard cells"
}
set share [expr {100.0 * $slvt / $cells}]
judge "SLVT share of cells ($slvt of $cells)" [format "%.1f%%" $share] "at most 28%" [expr {$share <= 28.0}]

# Check the outline
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set ratio [expr {$width / $height}]
judge [format "outline ratio (%.3f by %.3f um)" $width $height] [format "%.2f" $ratio] "1.8 to 2.2" \
    [expr {$ratio >= 1.8 && $ratio <= 2.2}]

# Measure the starting utilization of a partition
set utilization_targets {acl_tree 52 acl_merge 46}
if {[dict exists $utilization_targets $design]} {
    set floorplan_path [file join [file dirname $::env(CHECK_DB)] 2_floorplan.odb]
    if {[info exists ::env(CHECK_FLOORPLAN)]} {
        set floorplan_path $::env(CHECK_FLOORPLAN)
    }
    set floorplan [odb::dbDatabase_create]
    odb::read_db $floorplan [need_file $floorplan_path]
    set start [[$floorplan getChip] getBlock]
    if {[$start getName] ne $design} {
        refuse "$floorplan_path holds [$start getName], not $design"
    }

    # Count cells, taps and macros over the core, as the floorplan derives it
    set scale [expr {double([$start getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst [$start getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] / $scale * [$master getHeight] / $scale}]
    }
    set core [$start getCoreArea]
    set core_area [expr {[$core dx] / $scale * [$core dy] / $scale}]
    set utilization [expr {100.0 * $area / $core_area}]
    set goal [dict get $utilization_targets $design]
    judge "starting utilization ([file tail $floorplan_path])" [format "%.1f%%" $utilization] "$goal% within 1 point" \
        [expr {abs($utilization - $goal) <= 1.0}]
}

if {$design eq "plaster_acl"} {
    # Measure the channels between facing partitions
    set partitions {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in {acl_tree acl_merge}} {
            lappend partitions $inst
        }
    }
    if {[llength $partitions] != 5} {
        refuse "[llength $partitions] partitions placed, expected 5"
    }
    set widest 0
    set widest_pair ""
    foreach first $partitions {
        foreach second $partitions {
            if {[string compare [$first getName] [$second getName]] >= 0} {
                continue
            }
            set a [$first getBBox]
            set b [$second getBBox]
            set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
            set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
            if {$gap_x >= 0 && $gap_y < 0} {
                set gap $gap_x
                set x0 [expr {min([$a xMax], [$b xMax])}]
                set x1 [expr {max([$a xMin], [$b xMin])}]
                set y0 [expr {max([$a yMin], [$b yMin])}]
                set y1 [expr {min([$a yMax], [$b yMax])}]
            } elseif {$gap_y >= 0 && $gap_x < 0} {
                set gap $gap_y
                set x0 [expr {max([$a xMin], [$b xMin])}]
                set x1 [expr {min([$a xMax], [$b xMax])}]
                set y0 [expr {min([$a yMax], [$b yMax])}]
                set y1 [expr {max([$a yMin], [$b yMin])}]
            } else {
                continue
            }

            # Skip a pair with another partition in the space between them
            set blocked 0
            foreach other $partitions {
                if {$other eq $first || $other eq $second} {
                    continue
                }
                set o [$other getBBox]
                if {[$o xMin] < $x1 && $x0 < [$o xMax] && [$o yMin] < $y1 && $y0 < [$o yMax]} {
                    set blocked 1
                }
            }
            if {$blocked} {
                continue
            }
            set gap_um [expr {$gap / double($dbu)}]
            puts [format "  channel %-8s %-8s %8.3f um" [$first getName] [$second getName] $gap_um]
            if {$gap_um > $widest} {
                set widest $gap_um
                set widest_pair "[$first getName] to [$second getName]"
            }
        }
    }
    judge "widest channel ($widest_pair)" [format "%.3f um" $widest] "at most 12 um" [expr {$widest <= 12.0}]

    # Load the slow corner for the clock figures
    set views [expr {[info exists ::env(CHECK_VIEWS)] ? $::env(CHECK_VIEWS) : "build/flow/results/asap7"}]
    if {![info exists ::env(CHECK_SPEF)]} {
        refuse "CHECK_SPEF names no slow-corner SPEF of the routed top, so the clock insertion can't be measured"
    }
    suppress_message STA 1212
    set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
    foreach vt {RVT LVT SLVT} {
        read_liberty $nldm/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
        read_liberty $nldm/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
        read_liberty $nldm/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
        read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    }
    foreach partition {acl_tree acl_merge} {
        read_liberty [need_file $views/$partition/base/${partition}_slow.lib]
    }
    set handle [open [need_file $::env(CHECK_SPEF)]]
    set head [read $handle 2000]
    close $handle
    if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> spef_design] || $spef_design ne $design} {
        refuse "$::env(CHECK_SPEF) is not a SPEF of $design"
    }
    read_spef $::env(CHECK_SPEF)
    set ::clock_tree_built 1
    set ::env(SIGNOFF_MODE) func
    read_sdc [need_file $root/constraints/plaster_acl.sdc]
    set_propagated_clock [all_clocks]

    # Read the SPEF again, because OpenSTA times the port loads that the SDC
    # sets after a SPEF wrongly until it is read again.
    read_spef $::env(CHECK_SPEF)

    # Refuse a SPEF that leaves a driver with loads unannotated
    proc wire_loads {pin} {
        set count 0
        foreach vertex [$pin vertices] {
            set edges [$vertex out_edge_iterator]
            while {[$edges has_next]} {
                if {[[$edges next] role] eq "wire"} {
                    incr count
                }
            }
            $edges finish
        }
        return $count
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    set missing 0
    set section ""
    foreach line [split $annotation \n] {
        if {[regexp {^Found \d+ (partially )?unannotated drivers} $line -> partial]} {
            set section [expr {$partial eq "" ? "none" : "partial"}]
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            set pin [sta::find_pin $name]
            if {$section ne "none" || $pin eq "NULL" || [wire_loads $pin]} {
                incr missing
            }
        }
    }
    judge "drivers with loads not fully annotated" $missing "none" [expr {$missing == 0}]

    # Find the registers on the port paths, through any logic
    set all_names {}
    foreach inst [all_registers -cells] {
        dict set all_names [get_full_name $inst] 1
    }
    set registers {}
    foreach pattern {hdr_* res_* body_in* body_out* ahb_*} {
        set inputs {}
        set outputs {}
        foreach port [get_ports $pattern] {
            if {[get_property $port direction] eq "input"} {
                lappend inputs [sta::get_port_pin $port]
            } else {
                lappend outputs [sta::get_port_pin $port]
            }
        }
        set found {}
        if {[llength $inputs]} {
            foreach pin [sta::find_fanout_pins $inputs 1 1 0 0 0 0] {
                if {![$pin is_top_level_port] && [dict exists $all_names [get_full_name [$pin instance]]]} {
                    dict set found [get_full_name [$pin instance]] 1
                }
            }
        }
        if {[llength $outputs]} {
            foreach pin [sta::find_fanin_pins $outputs 1 1 0 0 0 0] {
                if {![$pin is_top_level_port] && [dict exists $all_names [get_full_name [$pin instance]]]} {
                    dict set found [get_full_name [$pin instance]] 1
                }
            }
        }
        puts "  [dict size $found] registers on the paths of $pattern ([llength $inputs] inputs, [llength $outputs] outputs)"
        if {![dict size $found]} {
            judge "registers on $pattern" 0 "at least 1" 0
        }
        set registers [dict merge $registers $found]
    }

    # Measure insertion and skew at the port registers of each clock
    set arrivals {}
    set clocked {}
    foreach clock {clk hclk} {
        foreach pin [all_registers -clock $clock -clock_pins] {
            set name [get_full_name [$pin instance]]
            if {[dict exists $registers $name]} {
                dict lappend arrivals $clock [list [get_property $pin arrival_max_rise] $name]
                dict set clocked $name 1
            }
        }
    }
    foreach name [dict keys $registers] {
        if {![dict exists $clocked $name]} {
            judge "clock at port register $name" none "clk or hclk" 0
        }
    }
    dict for {clock pairs} $arrivals {
        set sorted [lsort -real -index 0 $pairs]
        lassign [lindex $sorted end] latest latest_name
        lassign [lindex $sorted 0] earliest earliest_name
        puts "  $clock: [llength $pairs] port registers, latest $latest_name, earliest $earliest_name"
        judge "$clock insertion at port registers (SS)" [format "%.1f ps" $latest] "at most 300 ps" [expr {$latest <= 300.0}]
        puts [format "%-44s %-16s %-22s %s" "$clock skew between port registers (SS)" [format "%.1f ps" [expr {$latest - $earliest}]] "reported only" INFO]
    }
    foreach clock {clk hclk} {
        if {![dict exists $arrivals $clock]} {
            judge "$clock port registers" 0 "at least 1" 0
        }
    }
}

if {$failures} {
    puts "CHECK FAIL: $failures targets of $design missed"
    exit 1
}
puts "CHECK PASS: targets of $design"
