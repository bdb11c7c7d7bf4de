# Detailed route mend on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Write the database whatever the mend leaves, then fail if it left any
# violation, so that a failed mend can be looked at where it stopped
set failed [catch {source [file join [file dirname [info script]] route_mend.tcl]} message]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
if {$failed} {
    error $message
}
