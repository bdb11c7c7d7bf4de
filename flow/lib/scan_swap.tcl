# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Keep synchroniser stages off the chains. Flat names lose the module, so
# the instances of acl_reset_sync are named in SCAN_EXCLUDE.
set exclude {*u_sync_*}
if {[info exists ::env(SCAN_EXCLUDE)]} {
    lappend exclude {*}$::env(SCAN_EXCLUDE)
}

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    error "scan_en has no net"
}

set swapped 0
set kept {}
set others {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match DFF* $master] && ![string match SDF* $master]} {
        continue
    }
    set name [$inst getName]
    set skip 0
    foreach pattern $exclude {
        if {[string match $pattern $name]} {
            set skip 1
        }
    }
    if {$skip} {
        lappend kept $name
        continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
        lappend others "$name ($master)"
        continue
    }

    # Take the SDFH of the same drive. It has QN as DFFHQN has, so D to QN
    # is unchanged
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    if {$scan_master eq "NULL"} {
        error "no SDFHx${drive}_ASAP7_75t_$flavour for $name"
    }

    # Replace the flop under its own name
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    $inst rename "${name}_functional"
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    odb::dbInst_destroy $inst
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan_inst findITerm $pin] connect $net
        }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
global_connect

puts "Scan swap: $swapped flops replaced by SDFH, [llength $kept] synchroniser stages kept"
foreach name $kept {
    puts "  kept off the chains: $name"
}
if {[llength $others]} {
    error "flops with no scan twin: [join $others {, }]"
}
