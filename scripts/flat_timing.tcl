# Flat timing of the hierarchy
# usage: FLAT_TOP=RUN FLAT_TREE=RUN FLAT_MERGE=RUN sta -no_splash -exit scripts/flat_timing.tcl
#        RUN is a level's sign-off run folder, with layout/final.v and parasitics/SS.spef and FF.spef
#        optional: FLAT_OUT=build/flat FLAT_MODES="func shift" FLAT_CORNERS="SS FF" FLAT_THREADS=2 FLAT_TIMEOUT=3600

set script [file normalize [info script]]
set root [file dirname [file dirname $script]]
set partitions {u_tree0 acl_tree u_tree1 acl_tree u_tree2 acl_tree u_tree3 acl_tree u_merge acl_merge}
set levels {plaster_acl FLAT_TOP acl_tree FLAT_TREE acl_merge FLAT_MERGE}

if {![info exists ::env(FLAT_SESSION)]} {
    set problems {}

    # Check every input before the first session
    dict for {design variable} $levels {
        if {![info exists ::env($variable)]} {
            lappend problems "$variable names no run folder of $design"
            continue
        }
        set run $::env($variable)
        foreach path [list $run/layout/final.v $run/parasitics/SS.spef $run/parasitics/FF.spef] {
            if {![file isfile $path]} {
                lappend problems "missing $path"
                continue
            }
            if {[file extension $path] ne ".spef"} {
                continue
            }
            set handle [open $path]
            set head [read $handle 2000]
            close $handle
            if {![regexp -line {^\*DESIGN\s+"?([^"\s]+)"?} $head -> spef_design]} {
                lappend problems "$path has no *DESIGN line"
            } elseif {$spef_design ne $design} {
                lappend problems "$path is the SPEF of $spef_design, not of $design"
            }
        }
    }
    if {![file isfile $root/constraints/plaster_acl.sdc]} {
        lappend problems "missing $root/constraints/plaster_acl.sdc"
    }
    if {[llength $problems]} {
        foreach problem $problems {
            puts "FAIL: $problem"
        }
        puts "FLAT TIMING FAIL: inputs incomplete"
        exit 1
    }

    set out [file normalize [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat"}]]
    set threads [expr {[info exists ::env(FLAT_THREADS)] ? $::env(FLAT_THREADS) : 2}]
    set limit [expr {[info exists ::env(FLAT_TIMEOUT)] ? $::env(FLAT_TIMEOUT) : 3600}]
    set modes [expr {[info exists ::env(FLAT_MODES)] ? $::env(FLAT_MODES) : "func shift"}]
    set corners [expr {[info exists ::env(FLAT_CORNERS)] ? $::env(FLAT_CORNERS) : "SS FF"}]
    foreach mode $modes {
        if {$mode ni {func shift}} {
            puts "FLAT TIMING FAIL: unknown mode $mode"
            exit 1
        }
    }
    foreach corner $corners {
        if {$corner ni {SS FF}} {
            puts "FLAT TIMING FAIL: unknown corner $corner"
            exit 1
        }
    }
    file mkdir $out/liberty
    set ::env(FLAT_OUT) $out

    # Copy each partition's SPEF with the names made flat. The partition
    # netlists are flat, and a name such as \slot[3].u_slot/net2923 holds its
    # slash as a character, which the flat netlist keeps escaped. Written with
    # the divider '|', the SPEF gives that slash bare, and read on an instance
    # path it then matched no net (26,360 drivers unannotated in the fourth
    # full pass). The copy escapes every slash in the names and uses '/' as
    # the divider; a name with the old divider in it fails the check.
    file mkdir $out/spef
    foreach corner $corners {
        foreach {design variable} {acl_tree FLAT_TREE acl_merge FLAT_MERGE} {
            set path $::env($variable)/parasitics/$corner.spef
            set handle [open $path]
            set text [read $handle]
            close $handle
            if {![regexp -line -indices {^\*DIVIDER\s+(\S)\s*$} $text line divider_at]} {
                puts "FLAT TIMING FAIL: $path has no *DIVIDER line"
                exit 1
            }
            set divider [string range $text {*}$divider_at]
            set start [string first "\n*NAME_MAP" $text]
            if {$start < 0} {
                set start [string first "\n*D_NET" $text]
            }
            if {$start < 0} {
                puts "FLAT TIMING FAIL: $path has neither *NAME_MAP nor *D_NET"
                exit 1
            }
            set head [string range $text 0 [expr {$start - 1}]]
            set body [string range $text $start end]
            if {$divider ne "/" && [string first $divider $body] >= 0} {
                puts "FLAT TIMING FAIL: $path has hierarchical names (divider '$divider')"
                exit 1
            }
            regsub -line {^\*DIVIDER\s+\S\s*$} $head {*DIVIDER /} head
            set body [string map [list "\\/" "\x01"] $body]
            set escaped [regsub -all {/} $body {\\/} body]
            set body [string map [list "\x01" "\\/"] $body]
            set handle [open $out/spef/$design-$corner.spef w]
            puts -nonewline $handle $head$body
            close $handle
            puts "$design $corner SPEF: $escaped slashes escaped in names"
        }
    }

    # Copy the kit's sequential Liberty without the condition on the clock
    # gate's CLK to GCLK arcs. With scan_en held at 1 and the enable free,
    # OpenSTA can't prove the condition true, and in shift mode every gated
    # register would lose its clock.
    foreach corner $corners {
        foreach vt {RVT LVT SLVT} {
            set name asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
            set handle [open $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$name]
            set text [read $handle]
            close $handle
            set condition {(timing_type : combinational_fall;\n)[ \t]*when : "\(ENA\) \+ \(!ENA \* SE\)";\n}
            set removed [regsub -all $condition $text {\1} text]
            if {!$removed} {
                puts "FLAT TIMING FAIL: no clock gate condition found in $name"
                exit 1
            }
            set handle [open $out/liberty/$name w]
            puts -nonewline $handle $text
            close $handle
            puts "$name: condition removed from $removed clock gate arcs"
        }
    }

    # Run one session for each mode and corner, because values mix with several corners loaded
    set rows {}
    set failed 0
    foreach mode $modes {
        foreach corner $corners {
            set log [file join $out $mode-$corner.log]
            puts "== flat timing, mode $mode, corner $corner, log $log"
            set ::env(FLAT_SESSION) "$mode $corner"
            set ::env(SIGNOFF_MODE) $mode
            set status 0
            if {[catch {exec timeout $limit sta -no_splash -threads $threads -exit $script >& $log} message options]} {
                set code [dict get $options -errorcode]
                set status [expr {[lindex $code 0] eq "CHILDSTATUS" ? [lindex $code 2] : $message}]
            }

            # Relay the session, and count its warnings and results
            set handle [open $log]
            set text [read $handle]
            close $handle
            puts -nonewline $text
            set warnings [regexp -all -line {^(Warning|\[WARNING)} $text]
            set setup none
            set hold none
            set verdict FAIL
            if {[regexp -line {^flat: result setup (\S+) hold (\S+) (PASS|FAIL)$} $text -> setup hold verdict]} {
                if {$warnings} {
                    puts "FAIL: $warnings warnings in $log"
                    set verdict FAIL
                }
            } else {
                puts "FAIL: no result from the $mode $corner session"
            }
            if {$status eq "124"} {
                puts "FAIL: the $mode $corner session timed out after $limit s"
                set verdict FAIL
            } elseif {$status ne "0"} {
                puts "FAIL: the $mode $corner session ended with status $status"
                set verdict FAIL
            }
            if {$verdict ne "PASS"} {
                set failed 1
            }
            lappend rows [list $mode $corner $setup $hold $warnings $verdict]
        }
    }

    # Summarise
    puts ""
    puts [format "%-6s %-6s %12s %12s %9s  %s" mode corner "setup (ps)" "hold (ps)" warnings verdict]
    foreach row $rows {
        puts [format "%-6s %-6s %12s %12s %9s  %s" {*}$row]
    }
    if {$failed} {
        puts "FLAT TIMING FAIL"
        exit 1
    }
    puts "FLAT TIMING PASS"
    exit 0
}

lassign $::env(FLAT_SESSION) mode corner
set failures {}
suppress_msg 1212

# Read the corner's cells and the memories, which have a typical view only
puts "flat: reading Liberty for $corner"
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    read_liberty $nldm/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $nldm/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $nldm/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    read_liberty $::env(FLAT_OUT)/liberty/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
}
foreach memory {fakeram_256x64 fakeregfile_128x64 fakeram_256x128 fakeram7_128x64} {
    read_liberty $nldm/$memory.lib
}

# Link the top over the partition netlists
puts "flat: linking"
read_verilog $::env(FLAT_TREE)/layout/final.v
read_verilog $::env(FLAT_MERGE)/layout/final.v
read_verilog $::env(FLAT_TOP)/layout/final.v
link_design plaster_acl
dict for {instance cell} $partitions {
    set found [get_cells -quiet $instance]
    if {[llength $found] != 1 || [get_property $found ref_name] ne $cell || ![llength [get_cells -quiet $instance/*]]} {
        lappend failures "$instance is not linked to the $cell netlist"
    }
}

# Attach each level's parasitics to its own instance, the top first
set spef_reads [list $::env(FLAT_TOP)/parasitics/$corner.spef ""]
dict for {instance cell} $partitions {
    lappend spef_reads $::env(FLAT_OUT)/spef/$cell-$corner.spef $instance
}
proc read_parasitics {} {
    foreach {path instance} $::spef_reads {
        puts "flat: reading $path[expr {$instance eq "" ? "" : " on $instance"}]"
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $path] 1]
        if {$instance eq ""} {
            read_spef $path
        } else {
            read_spef -path $instance $path
        }
        sta::set_path_divider /
    }
}
read_parasitics

# Count the port budgets from the register nearest the mean clock arrival
# of the top's own registers, as the top's sign-off does, which reads the
# partitions as macros. Over every register of the flat netlist, the mean
# moved each port check by about 290 ps. The top SDC calls this in place of
# at_mean_arrival where it is defined.
proc flat_port_reference {clock} {
    sta::set_propagated_clock [sta::find_clock $clock]
    sta::worst_slack_cmd max
    set arrivals {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        if {[regexp {^u_(tree[0-3]|merge)/} [get_full_name $pin]]} {
            continue
        }
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {[string is double -strict $early] && [string is double -strict $late]} {
            lappend arrivals [list [expr {($early + $late) / 2}] $pin]
        }
    }
    if {![llength $arrivals]} {
        error "flat: no register of the top is clocked by $clock"
    }
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $arrivals {lindex $entry 0}]] / [llength $arrivals]}]
    set best [lindex [lsort -real -index 0 [lmap entry $arrivals {
        list [expr {abs([lindex $entry 0] - $mean)}] [lindex $entry 1]
    }]] 0 1]
    puts [format "flat: port delays of %s count from %s, %.1f ps from the mean of the top's %d registers (%.1f ps)" \
        $clock [get_full_name $best] [expr {[get_property $best arrival_max_rise] - $mean}] [llength $arrivals] $mean]
    return [list -clock $clock -reference_pin $best]
}

# Read the top constraints on the built clock tree
puts "flat: reading constraints, mode $mode"
set ::clock_tree_built 1
read_sdc $root/constraints/plaster_acl.sdc

# Derate the memories by 10%, as the partition constraints do, because only
# the top SDC is read here and the memory views are typical only.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64 */fakeram_256x128 */fakeram7_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# Waive hold from each tree's rule staging registers to its low leaf
# memories, as the tree's own constraints do on the staging proof. A
# staging register changes only on an edge at which the slot holds its leaf
# memory gate shut, so no memory takes write data on such an edge.
set staging [get_cells -quiet -hier *u_slot/staging*]
set leaf_data [get_pins -quiet -hier *u_leaf_low.u_macro/wd_in*]
if {![llength $staging] || ![llength $leaf_data]} {
    lappend failures "no staging registers or low leaf memory data pins to waive hold on"
} else {
    puts "flat: hold waived from [llength $staging] staging registers to [llength $leaf_data] leaf memory data pins"
    set_false_path -hold -from $staging -to $leaf_data
}

# Read every SPEF again, because the SDC sets the port loads after they were
# read and OpenSTA times a later load wrongly until the SPEF is read again.
# The top must come first again, or a net that crosses a partition edge
# keeps only its top half.
read_parasitics

# Show where the port budgets count from, and how far the mean over every
# register of the flat netlist lies from the top's own
if {[array exists ::clock_arrival::chosen]} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        lassign [split $key ,] clock pin
        puts "flat: port delays of $clock count from $pin"
    }
}
foreach clock {clk hclk} {
    set all {}
    set own {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]} {
            continue
        }
        lappend all [expr {($early + $late) / 2}]
        if {![regexp {^u_(tree[0-3]|merge)/} [get_full_name $pin]]} {
            lappend own [expr {($early + $late) / 2}]
        }
    }
    if {[llength $all] && [llength $own]} {
        puts [format "flat: %s mean arrival %.1f ps at all %d registers, %.1f ps at the top's own %d" $clock \
            [expr {[tcl::mathop::+ {*}$all] / [llength $all]}] [llength $all] \
            [expr {[tcl::mathop::+ {*}$own] / [llength $own]}] [llength $own]]
    }
}

# Check the annotation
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
set section ""
set unannotated 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (partially )?unannotated drivers} $line -> count partial]} {
        set section [expr {$partial eq "" ? "unannotated" : "partially annotated"}]
        continue
    }
    if {[string trim $line] eq ""} {
        continue
    }
    if {$section eq "" || ![regexp {^( +)(\S+)$} $line -> indent pin_name]} {
        lappend failures "unparsed annotation line '$line'"
        continue
    }

    # List the loads missing under a partially annotated driver
    if {[string length $indent] > 1} {
        if {$unannotated <= 20} {
            puts "flat:     load $pin_name not in the parasitics"
        }
        continue
    }

    # Accept an unannotated driver without loads, such as a clock tree dummy load
    set pin [sta::find_pin $pin_name]
    if {$section eq "unannotated" && $pin ne "NULL" && [wire_loads $pin] == 0} {
        continue
    }
    incr unannotated
    if {$unannotated <= 20} {
        puts "flat: $section driver $pin_name"
    }
}
if {$unannotated} {
    lappend failures "$unannotated drivers with loads are not fully annotated"
}

# Look for unconstrained endpoints and unclocked registers
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock
set setup_text [sta::redirect_string_end]
set listed 0
set counted 0
foreach line [split $setup_text \n] {
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {There (?:are|is) (\d+) (.*)\.$} $line -> count what]} {
        incr counted $count
        lappend failures "$count $what"
    } elseif {[incr listed] <= 20} {
        puts "flat: check_setup lists $line"
    }
}
if {$listed && !$counted} {
    lappend failures "unparsed check_setup output"
}

# Report the worst paths
report_checks -path_delay max -format full_clock_expanded -digits 1
report_checks -path_delay min -format full_clock_expanded -digits 1
report_checks -path_delay max -group_path_count 10 -format end -digits 1
report_checks -path_delay min -group_path_count 10 -format end -digits 1

# Judge the slack
set setup [worst_slack -max]
set hold [worst_slack -min]
foreach {side value} [list setup $setup hold $hold] {
    if {![string is double -strict $value] || abs($value) > 1e9} {
        lappend failures "no timed $side path"
    } elseif {$value < 0} {
        lappend failures [format "negative %s slack %.1f ps" $side $value]
    }
}

foreach failure $failures {
    puts "FAIL: $failure"
}
foreach side {setup hold} {
    if {[string is double -strict [set $side]]} {
        set $side [format %.1f [set $side]]
    }
}
puts "flat: result setup $setup hold $hold [expr {[llength $failures] ? "FAIL" : "PASS"}]"
exit [expr {[llength $failures] ? 1 : 0}]
