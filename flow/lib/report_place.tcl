# Placement report

# Load the placed design with its flow SDC
source $::env(SCRIPTS_DIR)/load.tcl
set stage [expr {[info exists ::env(REPORT_STAGE)] ? $::env(REPORT_STAGE) : "3_place"}]
load_design $stage.odb $stage.sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Count cells by kind and threshold voltage
set counts [dict create all 0 logic 0 flops 0 scan_flops 0 buffers 0 clock_gates 0 macros 0 physical 0]
set flavours [dict create L 0 R 0 SL 0 SRAM 0]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        dict incr counts macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[string match TAPCELL* $name] || [string match FILLER* $name] || [string match DECAP* $name]} {
        dict incr counts physical
        continue
    }
    dict incr counts all
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(\w+)$} $name -> flavour]} {
        dict incr flavours $flavour
    }
    switch -glob $name {
        SDF* { dict incr counts flops; dict incr counts scan_flops }
        DFF* { dict incr counts flops }
        ICG* { dict incr counts clock_gates }
        BUF* - INV* - HB* { dict incr counts buffers }
        TIE* { }
        default { dict incr counts logic }
    }
}

# Measure utilization and the SLVT share
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set slvt [expr {100.0 * [dict get $flavours SL] / max(1, [dict get $counts all])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# Measure slack at the slow corner
set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set whs [sta::worst_slack_cmd min]

# Print the figures
puts "== $::env(DESIGN_NAME) after $stage"
puts [format "cells %d (logic %d, flops %d of which scan %d, buffers and inverters %d, clock gates %d), macros %d, taps %d" \
    [dict get $counts all] [dict get $counts logic] [dict get $counts flops] [dict get $counts scan_flops] \
    [dict get $counts buffers] [dict get $counts clock_gates] [dict get $counts macros] [dict get $counts physical]]
puts [format "Vt mix: LVT %d, RVT %d, SLVT %d (%.1f%%)" \
    [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $slvt]
puts [format "area: cells %.1f um2, macros %.1f um2, core %.1f um2, utilization %.1f%%" \
    $cell_area $macro_area $core_area $utilization]
puts [format "slow corner: WNS %.1f ps, TNS %.1f ps, worst hold %.1f ps (ideal clocks)" \
    [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $whs]]

# Report the worst endpoints and paths
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -format end
set registers [all_registers]
set inputs [all_inputs -no_clocks]
foreach {kind from to} [list "register to register" $registers $registers \
                            "input to register" $inputs $registers \
                            "register to output" $registers [all_outputs]] {
    puts "== worst $kind path"
    report_checks -path_delay max -from $from -to $to -fields {fanout capacitance slew} -digits 1
}

# Report the reserved paths
set reserve_slack ""
if {[info exists ::env(RESERVE_FROM)]} {
    puts "== worst reserved path (bound 800 ps)"
    set reserve_from [get_cells $::env(RESERVE_FROM)]
    set reserve_to [get_cells $::env(RESERVE_TO)]
    report_checks -path_delay max -from $reserve_from -to $reserve_to -fields {fanout capacitance slew} -digits 1
    set reserve_path [find_timing_paths -path_delay max -from $reserve_from -to $reserve_to]
    set reserve_slack [format %.1f [get_property $reserve_path slack]]
    puts "reserved paths: slack $reserve_slack ps against 800 ps, so [expr {$reserve_slack + 200}] ps against the clock"
}

# Report the paths of the level's own interfaces
if {[info exists ::env(REPORT_PATHS_TCL)]} {
    source $::env(REPORT_PATHS_TCL)
}

# Keep the figures for the run records
set figures [open $::env(REPORTS_DIR)/place_figures.txt w]
foreach {key value} [list cells [dict get $counts all] logic [dict get $counts logic] \
        flops [dict get $counts flops] buffers [dict get $counts buffers] \
        macros [dict get $counts macros] slvt_pct [format %.1f $slvt] \
        cell_area_um2 [format %.1f $cell_area] utilization_pct [format %.1f $utilization] \
        wns_ps [format %.1f [sta::time_sta_ui $wns]] tns_ps [format %.1f [sta::time_sta_ui $tns]] \
        reserve_slack_ps $reserve_slack] {
    puts $figures "$key $value"
}
close $figures
