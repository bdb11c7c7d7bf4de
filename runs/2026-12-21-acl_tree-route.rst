acl_tree: global route
======================

The first placed tree engine did not route. Seven runs (r1 to r6b, each
from synthesis to global route with ``make`` on the stock flow, six threads)
found the cause and cured it at global route, before any detailed routing.

Compare channels starved
------------------------

Run r1 took the tree as first placed. Global routing ran all 30 extra
iterations and ended with horizontal overflow over the leaf memories of
slots 1 and 2 (26,240 at iteration 10, 28,110 at iteration 20)::

   violation type: Horizontal congestion
           srcs: net:_03108_ net:slot\[1\].high_half\[112\] net:net4138
           comment: capacity:0 usage:3 overflow:3

A leaf memory blocks M2 and M4, the only horizontal layers of the tree, so
every net reaches a compare channel from the north band and runs down it on
M3 and M5. Each 12.5 um channel took the stage-8 key (144 nets), the high
write data (128) and the staging register (128), about 430 vertical nets
against about 450 tracks. Run r2 gave each slot its own copies of the key
and of the staging register in a kept module, ``acl_leaf_slot``, loaded from
the one stage-7 data bus, so about 180 nets enter a channel. The overflow
fell to 8,541 at iteration 20 but stayed over slot 1, where the level-1
memory stood in the north band and left a 9 um gap for the whole west-bound
bus.

Run r3 moved the level-1 memory under the level-2 memory in the centre
column. Part of the key copy of slot 0 was then placed in channel 1 (its
flops spread from x = 21 to 102 um), pulled toward the bus in the column,
and its wires crossed the slot 1 memories. Fencing each slot into its
channel (r4) squeezed the node steps out of the channels and cost 575 ps at
placement, so it was dropped.

Fix
---

The flow now sets the 272 key and staging flops of each slot by hand in its
channel and fixes them before global placement (``flow/acl_tree/place.tcl``).
At the south end of the channel (r5) the overflow fell to 2,255. At the
north end (r6a), where the bus comes in from the north band, global routing
converged::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              447881         79705           17.80%             0 /  0 /  0
   M3              549363        165411           30.11%             0 /  0 /  0
   M4              426916         76427           17.90%             0 /  0 /  0
   M5              400968         69928           17.44%             0 /  0 /  0

Moving the level-1 memory to the north-west corner instead (r6b) left 2,784.

===========================  =========  =========  =========  =========  =========
Figure                       r1         r2         r5         r6a        r6b
===========================  =========  =========  =========  =========  =========
Overflow at iteration 10     26,240     14,986     4,255      171        3,226
Final overflow               not done   not done   not done   0          not done
Placed WNS (ps, ideal)       +4.9       not run    -12.5      +18.0      -16.5
Clock tree WNS (ps)          -130.5     -170.6     -126.5     -150.5     -107.2
Cells                        10,304     not run    12,281     11,853     11,830
===========================  =========  =========  =========  =========  =========

The clock tree misses come from two enables that reach clock gates near the
clock root: the input register's gate, whose enable is decoded from the
lookup ports (-94.9 ps in r5), and ``scan_en`` at the test enable of the
slot gates (-90.4 ps). The RTL no longer gates the input register, and the
scan ports have the func-mode multicycle of the top. Runs after that change
are not in this record.

Runs after the change
---------------------

Run r7 took the tree with that change through the clock tree in the main
work folder: setup +1.0 ps and hold +15.0 ps after repair, so both clock
gate misses are gone. Its global route did not converge, though: the
overflow went 8,296, 1,387, 1,295 and 6,727 at iterations 10 to 25, over
the slot 1 memories. Up to 42 of the stage-6 and stage-7 data registers
had been placed in channel 1 (from x = 76 um), and the bus to the four
channels crossed the slot 1 memories from there. In r6a only 13 had, which
is why r6a converged and r7 did not.

Run r8 sets those 288 registers by hand in the north band over the centre
column. The overflow then stayed between 677 and 2,286 from iteration 5 to
25, now over the slot 2 memories and channel 2, and the run was stopped at
iteration 25. Hold after the clock tree was -26.1 ps in r8.

=============================  ==========  ==========
Figure                         r7          r8
=============================  ==========  ==========
Placed WNS (ps, ideal)         +15.4       +13.9
Cells                          11,862      11,897
SLVT share                     15.7%       15.7%
Leaf select reserve (ps)       241.6       244.3
Clock tree WNS / hold (ps)     +1.0/+15.0  +0.9/-26.1
Overflow at iteration 25       6,727       1,071
=============================  ==========  ==========

The tree engine is therefore not yet routable as placed: global route
overflow stays near 1,000 around one pair of compare channels. The next
step is to study the channel next to the column (capacity against demand
per gcell) before any detailed routing.

Not checked: detailed routing, DRC and extraction.

Hold buffers in the compare channels
------------------------------------

A count of the cells of run r8 after its clock tree found the cause of the
remaining overflow: 4,746 of its 17,147 cells were hold buffers, about 700 in
each compare channel. Every fakeram input needs 50 ps of hold at every
corner, and the tree builder had put the ten memories on a branch of their
own, balanced by chains of delay buffers::

   11.5  383.5 ^ slot[0].u_slot/hold7142/Y (BUFx2_ASAP7_75t_R)
   ...
   97.8  370.5 ^ slot[0].u_slot/u_leaf_low.u_macro/clk (fakeram_256x128)
   50.0  420.0   library hold time

Those chains scale less with the corner than the gated register branches,
so the memories were clocked about 50 ps after their registers at the fast
corner and 46 ps before them at the slow corner, which cost hold at one and
setup on the leaf address at the other. Runs r9a to r13 each started from
the same RTL and constraints but one change, and each stopped after its
clock tree or global route.

- r9a freed the HB delay cells for hold repair only. Repair inserted and
  removed them again and ended at -50.0 ps, so the idea was dropped.
- r9b took the memories off the clock net before the tree and hung each on
  the nearest ungated leaf buffer afterwards. Those nets ran up to 92 um to
  the memories (177 ps of wire), and hold got worse (-218.8 ps, TNS
  -123.9 ns).
- r10 clocked all eight leaf memories behind one new gate. The gate's tree
  spanned the whole block, and the hold buffers stayed (4,966).
- r11 gave each slot a gate of its own beside its memories (``u_gate_leaf``),
  clocked the node memories by ``clock_4`` and ``clock_6``, and waived hold
  from the staging registers to the low halves, with the proof described in
  the constraints document. Hold buffers fell to 2,162 and global routing
  converged with no overflow. The input registers still missed hold by
  28.5 ps on the lookup ports.
- r12 added the lookup bus's least input delay of 50 ps.
- r13 added the spare cells after detailed placement and stitched the scan
  chains again with the spare flops on them. The new chains crossed the
  compare channels, and global routing stopped with 40 overflow beside the
  top of the centre column (GRT-0116). The spare flops are now spliced into
  the chains that were stitched before global placement instead.

===============================  ==========  ==========  ==========  ==========  ==========
Figure                           r8          r10         r11         r12         r13
===============================  ==========  ==========  ==========  ==========  ==========
Hold TNS before repair (ns)      -26.2       -39.3       -9.9        -6.2        -21.4
Hold buffers after the tree      4,746       4,966       2,162       1,841       1,300
Cells after the tree             17,147      17,728      14,446      14,125      not counted
Setup / hold after tree (ps)     +0.9/-26.1  +0.3/-42.1  +1.4/-23.1  +1.4/+15.0  -2.9/+15.0
Overflow, iteration 10           about 2k    not run     152         144         451
Final overflow                   not done    not run     0           0           40
===============================  ==========  ==========  ==========  ==========  ==========

At global route, with the routed wire lengths, run r12's setup fell to
-65 ps on the leaf address pins while repair was still working, and the run
was stopped there to make room for r13. The leaf address fans out from the
level-2 step in the column to all eight memories, up to 90 um each way.
