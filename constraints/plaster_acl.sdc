# plaster_acl timing constraints

# Pick the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "plaster_acl.sdc: unknown mode '$mode', expected func or shift"
}

# Define the clocks
if {$mode eq "shift"} {
    create_clock -name clk -period 10000 [get_ports clk]
    create_clock -name hclk -period 10000 [get_ports hclk]
    set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
} else {
    create_clock -name clk -period 1000 [get_ports clk]
    create_clock -name hclk -period 2500 [get_ports hclk]
    set_clock_uncertainty -setup 30 [get_clocks clk]
    set_clock_uncertainty -setup 75 [get_clocks hclk]
}
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# Derate for on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Hold scan_en low in func mode at sign-off, so that func mode times the
# functional paths alone. The flow leaves it free, so that hold repair also
# sees the shift paths. Shift mode times it as an input.
set signoff_run [expr {[info exists ::SIGNOFF_MODE] || [info exists ::env(SIGNOFF_MODE)]}]
if {$mode eq "func" && $signoff_run} {
    set_case_analysis 0 [get_ports scan_en]
}

# Tie off the two result bits that the merge drives to zero. The merge
# abstract has no arc for a constant output, so the result port registers of
# these bits would otherwise have no arrival at all.
set_case_analysis 0 [get_pins {u_merge/result_data[142] u_merge/result_data[143]}]

# Set port drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
if {[info commands flat_port_reference] ne ""} {
    # Count from the top's own registers in flat timing, as sign-off does
    # here, where the partitions are macros
    set core_outside [flat_port_reference clk]
    set host_outside [flat_port_reference hclk]
} else {
    set core_outside [at_mean_arrival clk]
    set host_outside [at_mean_arrival hclk]
}

# Name the scan ports of each clock. Chains 0 to 11 run through clk
# registers and chain 12 through hclk registers.
set core_scan_inputs {scan_en}
set core_scan_outputs {}
for {set chain 0} {$chain < 12} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}

# Clock the asynchronous resets in both modes. They are bounded below, and
# reach nothing but the reset synchronisers.
set_input_delay {*}$core_outside 0 [get_ports rst_n]
set_input_delay {*}$host_outside 0 [get_ports hresetn]

if {$mode eq "func"} {
    # Budget the header and result ports
    set_input_delay {*}$core_outside -max 450 [get_ports {hdr_valid hdr_vec*}]
    set_input_delay {*}$core_outside -min 0 [get_ports {hdr_valid hdr_vec*}]
    set_output_delay {*}$core_outside -max 450 [get_ports {res_valid res_data*}]
    set_output_delay {*}$core_outside -min 0 [get_ports {res_valid res_data*}]

    # Budget the packet body bus
    set_input_delay {*}$core_outside -max 550 [get_ports body_in*]
    set_input_delay {*}$core_outside -min 0 [get_ports body_in*]
    set_output_delay {*}$core_outside -max 550 [get_ports body_out*]
    set_output_delay {*}$core_outside -min 0 [get_ports body_out*]

    # Budget the AHB-Lite slave
    set ahb_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
    set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
    set_input_delay {*}$host_outside -max 1100 $ahb_inputs
    set_input_delay {*}$host_outside -min 0 $ahb_inputs
    set_output_delay {*}$host_outside -max 1000 $ahb_outputs
    set_output_delay {*}$host_outside -min 0 $ahb_outputs

    # Budget the scan ports on the clock of their chain. The scan outputs
    # get all but 10 ps of the cycle, because they carry data only in shift
    # mode and the chains of the north tree row reach the south edge through
    # the clock channel.
    set_input_delay {*}$core_outside -max 400 [get_ports $core_scan_inputs]
    set_input_delay {*}$core_outside -min 0 [get_ports $core_scan_inputs]
    set_output_delay {*}$core_outside -max 10 [get_ports $core_scan_outputs]
    set_output_delay {*}$core_outside -min 0 [get_ports $core_scan_outputs]
    set_input_delay {*}$host_outside -max 400 [get_ports {scan_in[12]}]
    set_input_delay {*}$host_outside -min 0 [get_ports {scan_in[12]}]
    set_output_delay {*}$host_outside -max 10 [get_ports {scan_out[12]}]
    set_output_delay {*}$host_outside -min 0 [get_ports {scan_out[12]}]

    # Give paths from scan_en ten cycles for setup in the flow only. There
    # scan_en is free just so that hold repair sees the shift paths.
    # Sign-off holds it at 0 in func mode and times it at 10 ns in shift
    # mode, so these paths never have to settle in one cycle. Hold stays on
    # the same edge. Both count in cycles of the capturing clock, which is
    # hclk for chain 12. The scan inputs get no such relief, because
    # sign-off times them in func mode to the partitions' scan pins, which
    # the abstracts time whatever scan_en holds. Under the relief the flow
    # left scan_in[5] 199.2 ps short on its way to the north tree row.
    if {!$signoff_run} {
        set_multicycle_path 10 -setup -end -from [get_ports scan_en]
        set_multicycle_path 9 -hold -end -from [get_ports scan_en]
    }
} else {
    # Budget every port on its own clock
    set host_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready scan_in[12]}]
    set host_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata* scan_out[12]}]
    set core_inputs [get_ports [list hdr_valid hdr_vec* body_in* {*}$core_scan_inputs]]
    set core_outputs [get_ports [list res_valid res_data* body_out* {*}$core_scan_outputs]]
    set_input_delay {*}$core_outside -max 4000 $core_inputs
    set_input_delay {*}$core_outside -min 0 $core_inputs
    set_output_delay {*}$core_outside -max 4000 $core_outputs
    set_output_delay {*}$core_outside -min 0 $core_outputs
    set_input_delay {*}$host_outside -max 4000 $host_inputs
    set_input_delay {*}$host_outside -min 0 $host_inputs
    set_output_delay {*}$host_outside -max 4000 $host_outputs
    set_output_delay {*}$host_outside -min 0 $host_outputs
}

# Find the crossing points. The endpoints are the first stages of the u_sync_*
# synchronisers and the held words that their handshakes qualify, found
# from the netlist as the registers of one clock that the other clock's
# registers reach. OpenSTA has no all_fanout command, so its search
# functions are called directly (flat, endpoints or startpoints only, no
# level limit).
foreach clock {clk hclk} {
    set ::crossing_registers($clock) {}
    foreach inst [all_registers -clock $clock -cells] {
        lappend ::crossing_registers($clock) [get_full_name $inst]
    }
}
proc crossing_points {from_clock to_clock} {
    set ends {}
    foreach pin [sta::find_fanout_pins [all_registers -clock $from_clock -output_pins] 1 1 0 0 0 0] {
        if {[get_full_name [$pin instance]] in $::crossing_registers($to_clock)} {
            lappend ends $pin
        }
    }
    set starts {}
    foreach pin [sta::find_fanin_pins $ends 1 1 0 0 0 0] {
        set inst [$pin instance]
        if {[get_full_name $inst] in $::crossing_registers($from_clock)} {
            lappend starts $inst
        }
    }
    return [list [lsort -unique $starts] $ends]
}

# Bound every hclk to clk path to 1 ns, because the domains are asynchronous
# and a hold check between them has no meaning.
lassign [crossing_points hclk clk] starts ends
set_max_delay 1000 -ignore_clock_latency -from $starts -to $ends
set_false_path -hold -from $starts -to $ends

# Bound every clk to hclk path to 1 ns, for the same reason.
lassign [crossing_points clk hclk] starts ends
set_max_delay 1000 -ignore_clock_latency -from $starts -to $ends
set_false_path -hold -from $starts -to $ends

# Bound the asynchronous resets to 1 ns and drop their hold check. rst_n and
# hresetn reach only the preset pins of the acl_reset_sync instances
# (u_reset_sync_*), which no clock defines.
foreach port {rst_n hresetn} {
    set ends [sta::find_fanout_pins [list [sta::get_port_pin [get_ports $port]]] 1 1 0 0 0 0]
    set_max_delay 1000 -ignore_clock_latency -from [get_ports $port] -to $ends
    set_false_path -hold -from [get_ports $port] -to $ends
}
