plaster_acl: clock trunk
========================

Run t1 took the top from placement through its clock tree into global
routing, on partition views written from the partitions' clock tree stage
and a placement from before the spare cells. It ran on four threads and was
stopped in the repair that follows global routing, so it has no routed
timing, router DRC count or GDS.

The ``clk`` trunk runs from the north pin down the channel between the tree
columns to the middle channel, and along the north region to both columns
(``flow/plaster_acl/clock_trunk.tcl``). Registers hang on the nearest of four
taps, and the partition pins on taps of their own. ``clock.tcl`` then pads
every early tap to the latest one, the east column.

===========================================  ===========  ===========
Mean clock latency at the tap's sinks        Slow (ps)    Fast (ps)
===========================================  ===========  ===========
west column, port registers (952)            481.2        320.4
east column, port registers (671)            490.7        346.0
north region, west and east                  478.9/506.1  323.7/321.8
tree pins                                    500.5-501.6  325
merge pin, clocked 60 ps early               437.0        306.2
===========================================  ===========  ===========

The insertion at the port registers misses the budget of 300 ps at the slow
corner by about 190 ps. Each 100 um of trunk costs about 65 ps, the local
trees of the tree builder add about 150 ps, and the east column is about
500 um of wire from the pin. The spread between the port register groups is
10 ps at the slow corner and 26 ps at the fast corner.

After the tree, setup was -29.9 ps at the slow corner on one endpoint
(``command_done`` of the merge into ``u_update_engine.command_ack_c``, through
the merge's 459 ps arc) and hold +9.4 ps. The merge pin was first clocked
with the registers, which left that endpoint at -88 ps. With hold repaired
by buffers alone, the input registers took 3,837 hold buffers, 2,911 of them
in the west column, and global routing stalled with about 970 overflow.
With the HB delay cells freed for hold, the count halved and global routing
converged with no overflow (total wire 1,087,622 um).

Not done: routed timing, detailed routing, the final report and the GDS
merge. Lower insertion would need the trunk on M6 and M7 or fewer local
tree levels, and neither was tried.
