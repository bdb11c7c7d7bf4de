Twelfth pass: slew ECO on the tree, hold and wire margins at the top
====================================================================

This pass sized up the tree engine's last two slew drivers on its routed
database (run ``t5``, from ``t2``), and ran the top again from the
eleventh pass's clock tree stage with a new second repair after global
routing. The merge was not run again. Every stage ran by make target or
the same ORFS steps, not as one ``make signoff``.

Tree engine: slew ECO (run ``t5``)
----------------------------------

``t2`` signed off with two pins over the 320 ps slew limit at SS. Both
drivers were already SLVT, so the swap-only timing ECO could do no more.
One is a scan flop (``SDF*`` is kept from the flow's repair, because the
scan swap is made by script), which drives its scan neighbour and an
output inverter 45 um away. The other is a BUFx3 on an 80 um net. The
eleventh pass's wider slew margin on the global routes did not route clean
(trial ``t4``).

The new stage ``make slew-eco-BLOCK`` (``flow/lib/slew_eco.tcl``) runs
after the timing ECO. It reads the routed database with the flow's SPEF,
takes each driver of a net over the limit at the slow corner, and sizes it
up one step where the fill beside it leaves room, keeping the origin. Only
the nets whose pin shapes changed lose their wires, and every other routed
net is fixed for the detailed router::

   Slew ECO: slot\[3\].u_slot/action_10\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_SL to SDFHx2_ASAP7_75t_SL (load pin and slew: slot[3].u_slot/_1082_/A 336.69)
   Slew ECO: place3113 BUFx3_ASAP7_75t_SL to BUFx4_ASAP7_75t_SL (load pin and slew: slot[1].u_slot/_1080_/A 323.80)
   Slew ECO: 2 drivers sized up, 5 nets with moved pins
   [INFO DRT-0199]   Number of violations = 66.
   [INFO DRT-0199]   Number of violations = 0.
   Slew ECO: 0 routing violations, 0 nets unrouted, 0 other nets rerouted

The router ended at 0 after its first repair iteration.

=========================  ==================  ==================
Sign-off, acl_tree         ``t2``              ``t5``
=========================  ==================  ==================
verdict                    SIGNOFF OPEN        SIGNOFF PASS
worst slew at SS           336.7 ps (2 over)   319.5 ps (0 over)
setup at SS                +3.2 ps             +3.2 ps
hold at FF                 +1.4 ps             +1.4 ps
router violations          0                   0
=========================  ==================  ==================

``t5`` is recorded (28 checks), and the pending electrical row is removed.
Its views were written one corner a session and the top's finish, ECOs and
sign-off read them. The own checks on ``t5``: scan shift through both
chains, B1 hooks (reserve 210.5 ps at the leaf select), SLVT share 11.9%,
outline 1.95 and starting utilization 51.8% pass. The spare check still
fails on one inverter: the beside cluster was placed at the centre of the
leaf select's logic as it stood at placement, and the repairs and the
clock tree moved that centre by about 9 um, so 3 of the 4 INVx2 asked for
lie within 10 um (cell centres at 9.8, 9.8 and 9.9 um, the other two at
10.2 and 10.5 um).

Top: hold margins and long wires in the second repair
-----------------------------------------------------

The eleventh pass's top missed hold by 17.6 ps at FF on the lookup bus
into ``u_tree1`` (62 endpoints), though its global route repair had left
no hold miss with 10 ps in hand, and 20 pins were over the slew limit at SS.
The worst of those, 0.54 ns, was a 240 um net that the global router took
along M2 at the south edge from a BUFx16f inserted by the second design
repair, which had estimated it under the limit.

Two changes went into ``flow/plaster_acl/global_route_repair.tcl`` (commit
0e42106):

- the second design repair splits every net longer than 120 um
  (``-max_wire_length 120``) as well as keeping its 20% slew margin;
- for its second timing repair, the clock pins of the partitions get a
  hold uncertainty of 38 ps and those of the 913 registers behind the
  ``hdr_`` and ``body_in`` ports 23 ps, against the clock's 8 ps. This is
  the difference between the stage's estimate and the routed top (28 and
  11 ps) on top of the stage's own 10 ps margin. The uncertainties are
  removed after the repair, so no later stage and no written SDC sees
  them.

The top ran again from the eleventh pass's clock tree database (its inputs
were unchanged), at 8 threads for global routing and 12 for the rest::

   [INFO RSZ-0038] Inserted 1643 buffers in 1514 nets.
   After the second design repair: slew violations 8, capacitance violations 0
   Hold margin: 5 partition clock pins, 913 input register clock pins
   [INFO RSZ-0046] Found 405 endpoints with hold violations.
   After the second timing repair: slew violations 31, capacitance violations 0

The detailed route reached 0 violations in 14 iterations (25,926, 10,825,
10,201, 2,093, 807, 377, 267, 209, 124, 119, 74, 16, 10, 7, 0), one fewer
than the eleventh pass. The clock ECO took the port registers from 67.5 to
44.7 ps from the mean of every clk register (128 swaps), and the swap-only
timing ECO made 1,610 swaps.

Sign-off of the top (recorded, 26 checks pass; its one failed item is the
pending levels row, which now passes and is removed)::

   FAIL  levels       2 of 3 items passed, 0 s
         fail pending/*: nothing fails under the pending row plaster_acl:levels: remove the row
   OPEN  slack        34 of 36 items passed, 113 s
         fail hold/func/FF: -0.006226 ns (at least 0), spare_c41_sdfhx1_11/QN to spare_c37_sdfhx1_11/SI; 4 of 6798 endpoints miss, by 0.008686 ns in all
   OPEN  electrical   9 of 13 items passed, 113 s
         fail slew/func/SS: 27 pins over; worst place24056/A 0.4048 ns (at most 0.32), _29096_/A 0.4046 ns (at most 0.32)

=============================  ======================  ======================
Sign-off, plaster_acl          eleventh pass           twelfth pass
=============================  ======================  ======================
setup at SS                    +30.2 ps                +30.2 ps
hold at FF                     -17.6 ps, 62 endpoints  -6.2 ps, 4 endpoints
hold at TT                     -11.3 ps, 9 endpoints   +2.7 ps
port register skew (clk, SS)   40.0 ps                 41.6 ps
slew pins over at SS           20, worst 0.54 ns       27, worst 0.405 ns
levels                         tree OPEN               pass
router violations              0 (15 iterations)       0 (14 iterations)
static drop                    1.16%                   1.16%
=============================  ======================  ======================

The hold misses left are two scan links between spare flops (-6.2 and
-0.6 ps) and ``lookup_data[100]`` into ``u_tree1`` and ``u_tree0`` (-1.4
and -0.4 ps). The slew misses moved: the long-wire buffers are gone, and
the 27 pins now lie in the key crossbar, on nets driven by header
registers (SDFHx1) and by placement buffers. The flow's repair may not size
a scan flop, since ``SDF*`` is kept out of it for synthesis, and the slew
ECO (tried on a copy of the routed top) found room beside only 1 of the 6
drivers, so it was stopped and not used. Letting the repair after global
routing size scan flops (``unset_dont_use`` on the SDFH drive strengths)
is the next step, and needs a new top run.

Own checks on the top: scan shift through all 13 chains, spares and B1
hooks pass; SLVT share 16.9%, outline 2.17 and channels 10.8 um pass;
clock insertion at the port registers 528.0 ps (clk) and 351.7 ps (hclk)
against 300 ps (listed); the IR sum passes (VDD 2.01%, VSS 2.03%). Flat
timing (``scripts/flat_timing.tcl`` on the sign-off runs of this pass's top
and tree and the tenth pass's merge) gives func SS setup +10.2 ps and hold
+14.8 ps, func FF hold -6.2 ps, shift SS setup +376.9 ps, shift FF hold
-6.2 ps: the top's own spare flop miss.

B1 on the new tree
------------------

The tree's B1 ECO (``scripts/b1.sh acl_tree``) ran again on ``t5``. It
wires the same 6 spares, routes in one round with 0 violations, 0 other
nets rerouted and 0 M1 changes against A0, and its sign-off
(``acl_tree_b1``, recorded) fails as on ``t2``::

   FAIL  slack        35 of 36 items passed, 647 s
         fail setup/func/SS: -0.16423 ns (at least 0), slot[1].u_slot/class_10$_SDFF_PP0_/QN to action_11[0]$_SDFF_PP0_/D; 20 of 5903 endpoints miss, by 2.747 ns in all
   FAIL  electrical   11 of 13 items passed, 645 s
         fail slew/func/SS: 6 pins over; worst spare_beside_majx2_2/A 0.4291 ns (at most 0.32), slot[1].u_slot/_0940_/Y 0.3953 ns (at most 0.32)

The slots' class registers stand far from the spares beside the leaf
select, and their output inverters (INVx1) carry the new branch. This
pass did not change that.

Top: hold swaps on the routed database
--------------------------------------

The timing ECO now ends with a hold round (commit 3575ce8, comment in
commit e475c87): it takes the worst register and partition endpoints
within the 10 ps hold margin at the fast corner, one a round, and swaps the
combinational cells of each data path to a slower threshold voltage while
the endpoint improves, the cell's paths keep 30 ps of setup and no slew
miss appears. It ran once more on the routed top's ECO output, on a copy,
and its database was finished and signed off in place of the first::

   Hold swap: wire31336 BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R, hold at spare_c37_sdfhx1_11/SI -6.2 to -1.8 ps
   Hold swap: wire31335 BUFx4f_ASAP7_75t_L to BUFx4f_ASAP7_75t_R, hold at spare_c37_sdfhx1_11/SI -1.8 to 1.3 ps
   Hold round 2: u_tree1/lookup_data[100] at -1.4 ps
   Hold round 4: u_tree0/lookup_data[100] at -0.4 ps
   Threshold voltage swaps made on the routed database: 18

Two trials went before it. The first also swapped clock buffers, because
the path lists its pins from the endpoint back, and stopped with a
segmentation fault. The second swapped registers too and stopped on an assertion in the
timing graph after one; registers are now left out. The session's own
setup figure after the swaps is stale (-562.9 ps); a fresh session read
the written database at -67.9 ps at SS, the same as before the swaps (on
the scan inputs of the partitions, which sign-off times in shift mode).
The ``lookup_data[100]`` paths found no cell to swap within the guards; a
swap of their launching register took one of them to +7.5 ps in the
second trial, but registers are out.

Sign-off of the top after the hold swaps (recorded) gives SIGNOFF OPEN,
27 checks passing and only pending items open::

   OPEN  slack        34 of 36 items passed, 274 s
         fail hold/func/FF: -0.001417 ns (at least 0), lookup_data[100]$_DFF_P_/QN to u_tree1/lookup_data[100]; 2 of 6798 endpoints miss, by 0.001825 ns in all
   OPEN  electrical   9 of 13 items passed, 271 s
         fail slew/func/SS: 27 pins over; worst place24056/A 0.4048 ns (at most 0.32), _29096_/A 0.4046 ns (at most 0.32)

The own checks of the top (scan shift, spares, B1 hooks, targets, IR sum)
and flat timing ran on the database before the hold swaps, which changed
the threshold voltage of 18 cells and nothing else. They were not run
again.

Not checked
-----------

No ``make signoff`` ran. The top's swap-only ECO ran twice on this pass's
routed top (the second time with the hold round only, which found no
setup or slew swap left), where ``make signoff`` runs it once. The hold
swaps' effect on flat timing was not measured.
