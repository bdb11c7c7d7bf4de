Thirteenth pass: reset crossing repair, partitions rebuilt, top stopped at global route
=====================================================================================

This pass repaired the reset crossings in the RTL, rebuilt both partitions
from an empty work folder, and started the top on the new RTL. The work
folder was empty because the machine was new. Every stage ran by make
target or the same ORFS steps, not as one ``make signoff``.

Reset crossing repair
---------------------

The output of each reset synchroniser (``acl_reset_sync``) is preset at the
moment its reset pin falls. In ``acl_reset_host`` the core request from
``rst_n`` was decoded into ``CORE_READY`` and the slave's ERROR in the same
cycle, so a fall inside the setup and hold window of the edge that samples
a transfer could leave the response registers, the write strobe and
``wait_write`` each on a different side. The same held on the ``clk`` side,
where the AHB reset's synchroniser gated the status copy turn and so the
write-one-to-clear of the status word bit by bit. In RTL simulation, with
``rst_n`` falling 1 ps before the edge that samples a ``DATA0`` write, the
write got the ERROR and ``DATA0`` stayed 0; 1 ps after, it completed OKAY.

The fix (commits 26f30ce and 2f24f57) keeps to one rule: a reset
synchroniser's output only resets flops, and every flop that it steers
otherwise sees a copy delayed by two more flops of the same clock
(``acl_sync``):

- ``hclk``: the delayed core request blocks transfers and sets the hold
  that starts the core reset. The delayed AHB reset resets the register
  file and the ``hclk`` half of every crossing, and the slave stays idle
  until it falls.
- ``clk``: the delayed AHB reset holds the ``clk`` half of every crossing,
  the status copy turn and the reset handshake.

A review of the changed plan, given only the requirements and the plan,
found that the first version of the fix still let an AHB reset clear the
command words and the status clear word while the ``clk`` side could take
them (review row X2). The register file and the ``hclk`` half of the
crossings are therefore reset two ``hclk`` edges after the ``clk`` half is
held. The interface specification's reset figures moved with it:

=================================================  ==========  ===========
Figure ("Plaster-ACL interface", section Resets)   before      now
=================================================  ==========  ===========
first address phase refused after ``rst_n`` falls  1st edge    3rd edge
core reset on the lookup path after the fall       12 cycles   17 cycles
headers taken again after ``rst_n`` rises          32 cycles   37 cycles
``CORE_READY`` 1 after ``rst_n`` rises             16 hclk     18 hclk
first address phase taken after ``hresetn`` rises  3rd edge    5th edge
``CORE_READY`` 1 after ``hresetn`` rises           8 hclk      12 hclk
=================================================  ==========  ===========

The system testbench checks the new bounds, and its core reset test now
writes ``DATA0`` and ``DATA1`` with ``rst_n`` falling 1 ps before and 1 ps
after the sampling edge. On the RTL before the fix it fails::

   BENCH FAIL: DATA0 write sampled at hclk edge 1 after rst_n fell got ERROR [test core_reset, 119.128 ns, clk edge 119]

On the fixed RTL all nine tests pass. Measured there: the last result
leaves 12 edges after the fall (bound 17), headers are taken again 18 to
25 cycles after the rise (37), ``CORE_READY`` is back 10 to 13 ``hclk``
edges after the rise of ``rst_n`` (18) and at the 8th edge after the rise
of ``hresetn`` (12). Sixteen AHB resets across a pending ``STATUS`` clear
left the cleared bits either both cleared (7) or both set (9).

Sign-off of the function, ``--only lock,design,bench,mutants,coverage``:
5 checks pass at each level (top: bench 13 of 13, mutants 2 of 2, coverage
3 of 3). The four-state check passes. A new top survivor,
``acl_leaf_slot.v:97``, is caught by the staging proof and is listed in
"Plaster-ACL verification". RTL simulation has no metastability, so the
window cases themselves are not simulated.

Partitions
----------

Both partitions were routed again from synthesis on the flow as committed.
The merge came out as in the tenth pass: SIGNOFF PASS (28 checks,
recorded), setup +16.0 ps, hold +6.8 ps, and its own checks pass. Its B1
ECO wired the same 5 spares with M1 unchanged and signs off (SIGNOFF PASS,
29 checks, recorded, setup +20.0 ps).

The tree routed clean in 21 iterations as ``t2`` did. Its timing ECO now
includes the hold swaps of commit 3575ce8, which searched the fast corner
only. They spent all 30 rounds on input buffers of the lookup data
registers that were inside the margin but met, and the tree signed off 0.8
ps short of hold at the slow corner::

   FAIL  slack        34 of 36 items passed, 215 s
         fail hold/func/SS: -0.000847 ns (at least 0), data_3[93]$_DFF_P_/QN to data_4[93]$_DFF_P_/D; 1 of 5391 endpoints miss, by 0.000847 ns in all
         fail hold/shift/SS: -0.000847 ns (at least 0), data_3[93]$_DFF_P_/QN to data_4[93]$_DFF_P_/D; 1 of 7753 endpoints miss, by 0.000847 ns in all

The hold swaps now search both corners, worst endpoint first (commit
72b981d). The tree's routed database from before the ECO, kept as a copy,
was put back and the ECO, slew ECO, views and sign-off ran again:

=========================  ====================  ====================
Sign-off, acl_tree         ECO of 3575ce8        ECO of 72b981d
=========================  ====================  ====================
verdict                    SIGNOFF FAIL          SIGNOFF PASS
hold swaps                 30 (fast corner)      29 (both corners)
hold at SS                 -0.8 ps               +16.8 ps
hold at FF                 +1.4 ps               +1.4 ps
setup at SS                +1.6 ps               +3.2 ps
worst slew at SS           under 320 ps          under 320 ps
=========================  ====================  ====================

The second is recorded (28 checks). The slew ECO sized the same two
drivers as in ``t5`` and routed their five nets with 0 violations. Own
checks on it: scan shift, B1 hooks (reserve 210.5 ps), SLVT share 11.9%,
outline 1.95 and starting utilization 51.8% pass. The spare check fails on
the inverter beside the leaf select, as before.

The tree's B1 ECO on it wired the same 6 spares, routed clean (371
violations after the first pass, 0 after seven more iterations) with M1
unchanged, and its sign-off (recorded) fails as in the twelfth pass::

   fail setup/func/SS: -0.16423 ns (at least 0), slot[1].u_slot/class_10$_SDFF_PP0_/QN to action_11[0]$_SDFF_PP0_/D; 20 of 5903 endpoints miss, by 2.747 ns in all
   fail slew/func/SS: 6 pins over; worst spare_beside_majx2_2/A 0.4291 ns (at most 0.32), slot[1].u_slot/_0940_/Y 0.3953 ns (at most 0.32)

Top: first run stopped at global route
--------------------------------------

To start the top before the tree was routed, it was synthesised, floored
and placed on the partitions' clock tree views, then built its clock tree
and global routes on the tree's routed views from before the ECO. The
second repair after global routing now also lets ``repair_design`` size
scan flops (``SDFHx2`` to ``SDFHx4``), against the key crossbar's slew
misses of the twelfth pass, and the partitions' clock pins get 45 ps of
hold uncertainty (38 ps before) for its timing repair.

The stage's own routing ended with overflow at the west edge, beside the
header and body input pins, after the power recovery::

   Total         15264481       1531764           10.03%             8 /  1 / 117
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.
   After the stage's repair: slew violations 227, capacitance violations 5
   worst slack max -486.28

The incremental route that closes the second design repair does not allow
congestion, and it stopped the stage after 1 h 24 min::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage's congestion report lists 33 boxes, each 1 track over (capacity
15 to 19), 32 of them at x = 4 to 20 um beside the ``hdr_vec`` and
``body_in`` pins, where the input buffers are kept within 50 um of their
pins. The twelfth pass routed a placement of the
eleventh pass, made on the tree's routed views, with no overflow. The scan
flop sizing did not cause the overflow, which was there before it ran.
The top was therefore started again from synthesis on the partitions'
final views, as ``make signoff`` builds it (run 2). Its placement passed
the scan shift check through all 13 chains, but the stage's first global
route again ended with overflow on the same strip::

   Total         15264476       1527594           10.01%             9 /  1 / 92
   [WARNING GRT-0115] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

At the end of the stage, before the second repair, run 2 stood at::

   Total         15264476       1531570           10.03%             7 /  3 / 114
   After the stage's repair: slew violations 44, capacitance violations 0
   worst slack max -376.77
   worst slack min -18.19

and its second repair was still running when this record was written.

A global route alone on run 2's clock tree database, with the stage's
layer adjustments, gave 93 (59 boxes, 56 of them at x = 0 to 10 um, all
horizontal). The overflow is therefore there before any repair, with
either set of partition views, which points to the west pins and the cells
placed against them rather than to the second repair. The cause has not
been found yet. A trial that set a region
adjustment on that strip was stopped: a region adjustment takes resources
away on top of the layer adjustment, so it tightened the strip instead of
giving it the tracks that the detailed router has there.

Not run in this pass
--------------------

The top was not routed, so the top's sign-off, its own checks (scan shift,
spares, B1 hooks, targets, IR sum), flat timing and the top's B1 ECO were
not run. The pending rows of the top keep the twelfth pass's figures, which
were measured on the RTL before the reset repair.
