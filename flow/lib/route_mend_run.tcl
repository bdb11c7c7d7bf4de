# Detailed route mend on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] route_mend.tcl]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
