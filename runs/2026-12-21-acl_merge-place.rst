acl_merge: first placement
==========================

The merge partition was placed twice with ``make floorplan-acl_merge
place-acl_merge`` (variant ``base``, four threads, slow corner). Yosys gave
2975 cells and 993 flops with the same synthesis settings as the tree.

The first run used the floorplan as first written, in which the high action
memory was placed from the core's east edge rounded down to the 0.432 um
grid. That left it 0.128 um off the edge, a sliver that no row can use, and
the placement buffers had no supply connections, as in the tree. The second
run placed the memory flush with the east edge, connected the supplies after
detailed placement, and passed ``make check-acl_merge``::

   ok: starting utilization 44.8%
   ok: 6 macros checked for orientation, channels and edges
   ok: chain 0: 496 flops to scan_out[0]
   ok: chain 1: 497 flops to scan_out[1]
   CHECK PASS: floorplan and scan of acl_merge

A third run from the same floorplan gave the same database (the stock flow's
checksum of ``3_5_place_dp.odb`` was 617919e693a4 both times), so runs with
a pinned thread count repeat exactly.

==============================  =============  =============
Figure                          Run 1          Run 2
==============================  =============  =============
High action memory off edge     0.128 um       0
Cells (no taps)                 3794           3798
SLVT share                      11.8%          11.8%
Utilization                     46.5%          46.5%
WNS at SS, ideal clocks         +25.2 ps       +11.2 ps
TNS                             0              0
Reserved tree compare slack     +137.3 ps      +134.9 ps
==============================  =============  =============

The worst path is a ``result_data`` output. The result registers drive
clock to QN, an inverter and the port buffer, 259 of the 270 ps that the
700 ps output budget leaves, and the registers of the priority field sit
near the middle of the block rather than at the east edge. The tree compare
(``tree3_11[17]`` to ``winner_priority_12[5]``) takes 605 ps of its 800 ps
bound. Floorplan to detailed placement took 1 min 35 s.

Not checked
-----------

As for the tree, clocks are ideal, only the slow corner is loaded, nothing is
routed and the IR drop was not analysed. The counter banks share one write
data bus across both bank pairs, and whether their channels of 8.64 um
route has not been tried.

Clock tree
----------

``make cts-acl_merge`` (three threads) built the tree on the placed block and
repaired it at both corners, with the SDC read again after the tree. The tree
has 134 clock buffers, 37 of them delay buffers. Repair found 1370 hold
endpoints, most of them the write data of the action memories and counter
banks, which see the typical-only view of the fakeram at the fast corner. The
first two runs stopped in hold repair::

   [INFO RSZ-0032] Inserted 1092 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

The stock limit is 20% of the cells (1092 buffers). At 40% the run stopped
again at 2184 buffers with hold at -7.2 ps. ``clock.tcl`` now passes
``-max_buffer_percent 60``, and the third run finished in 36 s.

==============================  =========  =========  =========
Figure after the tree           Run 1      Run 2      Run 3
==============================  =========  =========  =========
Buffer limit                    20%        40%        60%
Hold buffers                    1092       2184       2370
Result                          stopped    stopped    written
WNS at SS, propagated clocks    not timed  not timed  -53.9 ps
Worst hold (both corners)       -34.7 ps   -7.2 ps    -7.2 ps
Area added by hold repair       +2.5%      +4.9%      +5.3%
==============================  =========  =========  =========

The worst setup path is the command port into the enable of
``u_command_gate``, the same gate-against-register skew as in the tree: the
gate is at 111 ps in the tree and the registers at about 290 ps, 211 ps of
setup skew. The hold that is left is on the tree result input registers
(``tree2_11[18]``, -7.2 ps), whose input budget has a minimum of 0 from the
mean arrival. At the top these inputs come from the tree's result register
with its clock-to-output, so the top has margin on them.
