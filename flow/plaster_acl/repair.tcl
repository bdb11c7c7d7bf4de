# plaster_acl setup repair after placement

source [file join [file dirname [info script]] .. lib spares.tcl]

# Repair setup on the long top routes. The stock placement stage fixes only
# slew and capacitance, which leaves the lookup bus, the side bus and the
# result buses several hundred ps over their cycle on 500 um of wire.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100 -verbose
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_worst_slack -max
report_tns
