Tenth pass: level-2 memory, clock splits and scan chain ends
============================================================

Every level was rebuilt from an empty work folder on this pass, by stages
with the make targets, not as one ``make signoff``. The tree engine got two
floorplan trials, judged at global route, and the better one was routed.
The merge was run on the flow as it stood.

Scan chain ends
---------------

A chain's first and last flops are port registers, since ``scan_in`` and
``scan_out`` are timed in func mode, and the port register check holds every
port register within 50 ps of the mean clock arrival. The stitch ordered the
flops by place only, so a chain could end on any register. In the ninth
pass the worst port register was such an end, a stage-4 register on a
gated branch (``data_4[65]``, 59.5 ps early), and the first build of this
pass ended two chains on a slot's match register, which the launch skew
clocks early on purpose::

   Scan chain 0 on clk: 1145 flops, from slot\[0\].u_slot/match_10$_SDFF_PP0_ to dead_6$_SDFF_PP0_
   Scan chain 1 on clk: 1145 flops, from reset$_DFF_P_ to slot\[3\].u_slot/match_10$_SDFF_PP0_

``flow/lib/scan_stitch.tcl`` now moves to each end of a chain the nearest
flop in the chain's order that is on the ungated clock and takes an input
port, or failing that any flop on the ungated clock. The chains then start
and end on lookup bus registers, which are port registers already::

   Scan chain 0 on clk: 1145 flops, from data_3\[47\]$_DFF_P_ to data_3\[52\]$_DFF_P_
   Scan chain 1 on clk: 1145 flops, from data_3\[80\]$_DFF_P_ to data_3\[128\]$_DFF_P_

The merge's chains now start and end on its input registers (packet
length, reset and tree result registers). Of the top's, the two core
chains start on a header register and an update engine register and end on
a body register and a result register. The AHB chain runs between two
slave registers that are not port registers, because none of that clock's
flops takes a port straight on its D pin.

Tree engine: the level-2 corner
-------------------------------

The base run of this pass (flow of commit 08ea02a, the ninth pass's flow
with the new chain ends) ended global route with setup -69.9 ps and TNS
-1,390.8 ps, its worst path from the stage-7 register through the level-2
step to ``dead_8``, where a BUFx10 drove 18 loads with a 261.7 ps slew.
At the tenth congestion iteration its last 13 overflow boxes lay in the
mouth of the column channel, between the level-2 memory's address pins and
slot 1's high leaf memory (x 90 to 120 um, y 80 to 100 um), where every pass
so far has left its last router violations. The level-2 memory stood with
its top at the leaf tops, so all of its 137 signal pins left through the
10 um channel beside slot 1.

Two trials changed the column:

- ``c1`` set both node memories back to back with slot 2's low leaf memory,
  which widened the column channel from 14.3 to 18.6 um. The placer filled
  the wider channel with cells, and global route did not converge: 4,751
  overflow boxes at the 25th congestion iteration, mostly horizontal, at
  x 80 to 100 um and y 0 to 40 um. Stopped.
- ``t2`` stacked the level-2 memory on the level-1 memory (at y 25.9 um
  instead of 44.2 um), so that the column's free rows lie above it and widen
  the channel's mouth into the north band to the full column. Global route
  ended with setup +7.0 ps, TNS 0, hold +8.2 ps and 3 overflow boxes at the
  tenth congestion iteration, none of them in the level-2 corner (0 at the
  end), and a total routing demand 5% lower than the base run's.

======================  ======================  ======================
Global route            base (08ea02a)          ``t2``
======================  ======================  ======================
setup, SS               -69.9 ps                +7.0 ps
TNS                     -1,390.8 ps             0
hold                    +6.1 ps                 +8.2 ps
overflow boxes, iter 10 13 (level-2 corner)     3 (slot 1 channel)
routing demand          425,180                 403,185
======================  ======================  ======================

``t2`` is in the flow (``flow/acl_tree/floorplan.tcl``).

Tree engine: clock splits
-------------------------

After the clock tree of the base run, nine clock pins had more than 60 ps
of slew at the slow corner on placement parasitics: the free match and
class registers of slots 0, 1 and 3, up to 165.8 ps, and three of the match
clock gates that the launch skew had moved up the tree, up to 150.7 ps. The
slots' free match and class registers of two compare channels share one
leaf net of the register tree, which spans about 100 um, and a moved gate
hung on a bare stub from a delay buffer far away.

``flow/lib/skew_launch.tcl`` now splits each slot's free match and class
registers (``LAUNCH_REGISTERS``) off their leaf net into a buffer of their
own, of the leaf buffer's master, beside the leaf buffer and on its input,
and gives each moved gate a relay beside it whose input is moved up the
chain. Two other forms were tried on the base run's placement at the clock
tree stage and dropped: a relay beside the registers, moved up the tree by
the time the registers were late, went to the register tree's root and made
every lookup bus register about 20 ps late (hold at the slow corner -13.9
ps on their port inputs); moved up only by its own delay, it still loaded
the level-1 nets (hold -10.7 ps). With the split, no clock pin was over
60 ps on the same placement except slot 0's pair (67.6 ps), and the clock
tree stage ended with hold -1.8 ps and setup +10.5 ps against -0.7 ps and
+8.3 ps for ``t2``'s own run of it.

Tree engine: detailed route and ECO
-----------------------------------

``t2`` (flow of commit cf426e4) routed clean inside the router's cap, the
first clean tree route since the first pass, in 1 h 24 min at 6 threads.
The mend step found nothing to do::

   9,122 → 4,215 → 1,413 → 681 → 440 → 292 → 252 → 148 → 114 → 76 → 23 → 20
   → 14 → 14 → 14 → 3 → 3 → 3 → 2 → 2 → 0
   Route mend: 0 violations left

Its last violations before iteration 16 lay at the top corners of slot 1's
high and slot 2's low leaf memories, where the north band meets the column,
not in the column channel. The final report read setup -36.4 ps and TNS
-215.8 ps, and the swap-only timing ECO took it to +10.2 ps and 0 with 94
threshold voltage swaps.

The first sign-off of that database (``signoff run signoff/acl_tree.toml
--record``) passed routing, DRC, LVS, slack and clocks, which the pending
rows of the ninth pass still listed, and failed electrical alone on 23 pins
over the 320 ps slew limit at SS (worst ``slot[3].u_slot/_1082_/A``,
384.9 ps)::

   SIGNOFF FAIL acl_tree (not signed off): 22 passed; failed: routing, drc, lvs, slack, clocks; open: electrical

   setup/func/SS     +3.2 ps   lookup_data[91] to data_3[91]
   hold/func/FF      +1.4 ps   spare_c12 QN to spare_c15 SI
   port_skew/func/SS 26.7 ps   0 of 169 port registers over 50 ps
   slew/func/TT      55.6 ps   slot[0].u_slot/class_10 CLK, 0 of 2,336 pins over 60 ps
   slew/func/SS      23 pins over 320 ps

The worst two nets run from a register or buffer in one compare channel to
an inverter about 45 to 80 um away: slot 3's ``action_10[0]`` (an SDFHx1)
drives its scan neighbour and the output inverter at x = 161.6 um, and a
BUFx3 drives a hold buffer and an inverter 80 um apart. The flow's own
extraction saw 11 of the 23 pins, about 13% below sign-off's slews.

The swap-only ECO now also swaps the driver of every net over the slew
limit to a faster threshold voltage (``flow/lib/eco_timing.tcl``). On the
tree it swapped 11 drivers and left the two nets whose drivers were already
SLVT, in the flow's own reading::

   Slew round 1: 11 drivers of nets over the slew limit, 11 swapped to a faster threshold voltage
   Slew round 2: 2 drivers of nets over the slew limit, 0 swapped to a faster threshold voltage
   slot[3].u_slot/_1082_/A               320.00  336.69  -16.69 (VIOLATED)
   slot[1].u_slot/_1080_/A               320.00  323.80   -3.80 (VIOLATED)

A second step was tried and dropped: ``repair_design`` with a 15% slew
margin on the routed block, the new and resized cells placed with every
other cell locked and only their nets routed again. It changed 66 cells and
130 nets, and the router took 5,709 violations to 0 in seven iterations,
but the final report then read setup -253.6 ps, TNS -4,757.4 ps and slews
up to 1.50 ns on the slots' key registers. The step is not in the flow,
and the tree was taken back to the swaps alone.

A third step resized the two remaining drivers (``action_10[0]`` SDFHx1 to
SDFHx2, ``place3113`` BUFx3 to BUFx4, both SLVT), placed them with every
other cell locked and routed their 7 nets again. The wider cells lay under
their neighbours' wires, the router went from 270 violations to 8 and held
there, at about 5 minutes an iteration over the whole block, and the step
was stopped at its 30 minute limit. It is not in the flow either, so the
two nets stay over the limit (336.7 and 323.8 ps at SS).

Sign-off of the tree engine after the ECO (``signoff run
signoff/acl_tree.toml --record``, the ninth pass's pending rows for
routing, DRC, LVS, slack and clocks removed)::

   SIGNOFF OPEN acl_tree (not signed off): 27 passed; open: electrical

Own checks on the same database: scan shift through both chains, B1 reserve
at the leaf select 210.5 ps, SLVT share 11.9%, outline 1.95 and starting
utilization 51.8% pass. The spare check fails on one inverter beside the
leaf select::

   FAIL: 3 spare INVx2 within 10.0 um of the 280 cells before *hit_11* *class_11* *priority_11* *action_11* at (145.9, 77.9) um, 4 needed

Picture of the route: ``runs/acl_tree-route.png``.

Merge partition
---------------

The merge was rebuilt on the flow of commit 08ea02a (the new chain ends),
routed clean and passed its own checks and sign-off::

   SIGNOFF PASS acl_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +16.0 ps, hold +6.8 ps, port register skew 17.1 ps, clock pin slew
46.7 ps at TT, static drop 0.86%, compare stage reserve 263.7 ps, spares
2.98% of cell area. Picture: ``runs/acl_merge-route.png``.

Top
---

The top (flow of commit cbf5f5d) was placed on the tree's clock-tree
views of ``t2``, since the tree's pins follow its placement and a first
start on the base run's views would not have matched ``t2``'s pins. At
global route it read setup -26.4 ps, TNS -189.9 ps and hold +6.7 ps with no
overflow, and the router finished clean in 10 iterations::

   24,703 → 10,561 → 9,761 → 1,350 → 275 → 64 → 40 → 30 → 30 → 0

It was finished on the routed views of the tree and the merge. The clock
ECO (``make clock-eco-plaster_acl``) took 14 delay pads off the taps, but
its detailed route stood at 57 and then 55 violations after passes of
about ten minutes each and was stopped, so the signed-off database has no
clock ECO::

   SIGNOFF FAIL plaster_acl (not signed off): 24 passed; failed: drc; open: slack, clocks, electrical, levels

   setup/func/SS      -79.0 ps  header[17] to lookup_data[26], 164 of 6,801 endpoints
   hold/func/FF       -16.8 ps  lookup_data[22] to u_tree1/lookup_data[22], 14 endpoints
   port_skew/func/SS  88.4 ps   body_data2[64] at 426.6 ps, mean 515.0 ps
   slew/func/SS       201 pins over 320 ps, worst input988/A 0.61 ns

DRC and LVS pass at the top for the first time; the one failed item is the
pending row for the seventh pass's DRC markers, which no longer fail. The
levels item stays open because the tree's recorded run judged the copy of
its GDS that its final report wrote again at 03:40, while the top had
merged the copy of 02:58 from the same database.

Own checks at the top: scan shift through all 13 chains, four-state reset,
the staging proof, spares and B1 hooks pass; SLVT share 12.1%, outline
2.17 and the widest channel 10.8 um pass; clock insertion at the port
registers 534.6 ps (clk) and 339.1 ps (hclk) against 300 ps fails. Picture:
``runs/plaster_acl-route.png``.

Flat timing and IR sum
----------------------

``scripts/ir_sum.py`` on the three sign-off runs::

   VDD        6.301     5.903     5.988   merge    12.289    21.000   1.756  PASS
   VSS        2.436     6.073     5.794    tree     8.509    21.000   1.216  PASS

``scripts/flat_timing.tcl`` fails in both modes: func SS setup -161.2 ps
from ``scan_in[3]`` to ``u_tree1/data_3[80]``, hold -8.2 ps at SS and
-24.0 ps at FF, the worst from a tree's staging register to its low leaf
memory, which the tree's own constraints exclude from hold on the staging
proof and the flat run does not.

B1
--

The tree's B1 script now follows buffers from each slot's match and class
registers to their output inverters, which the repairs had moved behind
buffers. On ``t2`` it wired 6 spares, routed clean in its first round with
A0's M1 unchanged, and its sign-off proves the frozen layers, equivalence
to the synthesised B1 RTL and the RTL, but fails timing::

   SIGNOFF FAIL acl_tree_b1 (not signed off): 27 passed; failed: slack, electrical

   setup/func/SS  -163.8 ps  slot[1].u_slot/class_10 to action_11[0], 20 endpoints
   slew/func/SS   8 pins over, worst spare_beside_majx2_2/A 0.43 ns

The spare cluster beside the leaf select lies at about (146, 78) um, up to
about 130 um from the slots' match and class registers in the compare
channels, so the deny override's wires cost more than the 200 ps reserve
that A0 keeps (210.5 ps on this database).

The merge's B1 ECO failed on this pass's merge. The first try stopped when
its routing left a cut short on the any-class net and the NAND4, the only
one of its master, could not be replaced. The library now keeps such a
spare and replaces the spare nearest the violation instead, and skips nets
that the ECO destroyed. The second try ended its three rounds with 1
violation, 3 unrouted nets and 23 M1 changes against A0, and wrote no
database. The top's B1 needs the merge's B1 views and did not run.

Not run in this pass
--------------------

``make signoff`` as one run, the clock ECO on the routed top and the
hand-off views (``make views``). CI (``.ci/run`` with an empty home
folder, in a clean checkout of commit 03a426a) passed 14 of 14 checks in
16 min 48 s; the later commits change only documents.
