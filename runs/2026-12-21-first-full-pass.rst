First full pass
===============

``make signoff`` was started at commit b298795 in an empty ``build/flow``,
eight threads for the tree engine and four for the merge. It routed both
partitions. It was stopped once the tree engine's detailed router had spent
90 minutes on its last few violations, so that the top could start on the
tree engine's clock-tree views. The rest was run stage by stage with the
same make targets, as listed below.

Merge partition
---------------

The merge routed in 22 minutes with no violation. The flow's final report,
on one extracted corner, read setup -7.7 ps (TNS -44.9 ps) on the command
inputs. The timing ECO (``make eco-acl_merge``, 139 nets routed again) took
it to +5.1 ps. A whole sign-off run of the repaired merge then failed only
on hold at the fast corner, by 1.2 ps on one endpoint in both modes::

   fail hold/func/FF: -0.001164 ns (at least 0), command_valid to
        pending_data[45]$_DFFE_PP_/D; 1 of 3493 endpoints miss

A second ECO with a hold margin of 30 ps asked for hold buffers at 1,464
endpoints, and legalisation could not fit them among the fixed cells
(DPL-0036), so it wrote nothing. A third, with a margin of 20 ps, left the
same endpoint at -1.05 ps, because the flow read its hold about 20 ps more
optimistic than sign-off. The command port, the side bus and ``rst_n``
start at top registers, so they got the least input delay of 50 ps that the
tree results already had (see the constraints document). The whole run of
the merge in the main work folder then passed::

   SIGNOFF PASS acl_merge: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

===========================  ==============  ==============
Figure                       Before the ECO  Signed off
===========================  ==============  ==============
Setup at SS (ps)             -7.7 (flow)     +12.1
Hold (ps)                    not judged      +8.8
Static IR drop VDD / VSS     not judged      0.80% / 0.87%
Cell area (um2)              not counted     889.1
===========================  ==============  ==============


The same ECO on a copy of run m7 (``build/flow-m7eco``) passed every
sign-off check except the record of its figures: setup +15.6 ps, hold
+5.0 ps, static IR drop 0.80% on VDD and 0.87% on VSS (an estimate, on the
typical-only SRAM views). Its equivalence check passed with the spare flops
on the free-running clock, which had failed on 10 undecided spare registers
when they sat behind clock gates (run m6 and the first sign-off of this
pass).

Tree engine
-----------

The tree engine reached global routing with no overflow and skipped the
repair on global-route parasitics. Its detailed routing went from 8,958
violations to 0 in 21 iterations and about 90 minutes. The final report
then read::

   worst slack max -400.38
   tns max -47847.12

The worst paths run from the stage-7 data registers through the level-2
step to the leaf address pins, and from the stage-3 registers to the
level-1 memory. Placement had estimated +2.5 ps on the same paths. The
routes detour around the compare channel mouths, and a key bit reached a
gate through 72 fF and a slew that cost 457 ps on one gate. The timing ECO
with repair of slew and load first took the estimate from -400 to -229 ps
before routing 4,021 nets again.

The timing ECO was stopped while its incremental global route worked
through the congestion at the channel mouths for over 40 minutes, single
threaded, so the tree's database in the work folder is the routed one before
the ECO. The own checks on it:

==================================  ===================================================
Check                               Result on the routed tree engine
==================================  ===================================================
Spares (``check-spares``)           pass: 3.35% of 2,026.9 um2, reach 16.6 um (gate)
                                    and 20.0 um (flop), beside cluster complete
B1 hooks (``check-b1``)             class registers of all four slots reach the leaf
                                    select; the compare stage reserve is 152.7 ps
                                    against 200 ps (fail)
Scan shift (``check-scan-shift``)   pass, both chains
==================================  ===================================================

On the merge the same checks pass: spares 2.79% with reach 16.0 um, B1
hooks with a reserve of 271.6 ps, scan shift on both chains.

Top
---

The top was placed on the tree engine's clock-tree views and the merge's
routed views. Its clock tree ended with setup -171.9 ps, hold -23.7 ps and
TNS -791 ps at the slow corner. It was in global routing at this revision.

A whole sign-off run of the routed tree engine (before its ECO) failed
only on timing, the electrical limits and the clocks::

   fail setup/func/SS: -0.40038 ns, data_7[13]$_DFF_P_/QN to
        slot[2].u_slot/u_leaf_low.u_macro/addr_in[6]; 318 of 7694 endpoints
   fail hold/func/FF: -0.3416 ns, spare_c18_sdfhx1_11/QN to data_3[74]/SI
   fail slew/func/SS: 566 pins over; worst spare_c33_sdfhx1_11/SE 1.502 ns
   fail port_skew/func/SS/clk: 0.28313 ns, data_3[31]$_DFF_P_/CLK at 0.7545,
        mean 0.4714

DRC, LVS, equivalence (2,122 registers), gate-level simulation, antennas,
the grid, IR drop (1.11% on VDD, 1.10% on VSS, estimates) and power
(34.8 mW on the workload at TT) passed. The spare flops had been tied to the
scan_en port net after placement had buffered it, which put 201 fF on the
port and 1.5 ns slews on their SE pins; spares.tcl now takes the scan
enable net of the nearest flop, as it does for the clock.

Reading the tree's worst paths gives two causes, both left for the next
pass:

- The tree builder hung some spare flops on the upper levels of the ungated
  register tree: ``clkbuf_1_0_0_clk_regs`` drives 82.8 fF with a slew of
  0.50 ns, which puts 476 ps on ``clkbuf_leaf_0_clk_regs`` below it, so the
  stage-3 registers are clocked 283 ps after the mean. That is the hold miss
  on the lookup inputs and most of the port register skew. A trial (run
  r19) took the spare flops off the clock before the tree and hung each on
  the nearest free-running leaf afterwards, but the tree engine has only 16
  such leaves, all in the north band and the column, and the farthest spare
  flop was 159.6 um from one, so it was not kept. A spare flop behind a
  clock gate is no answer either, since equivalence cannot decide it. The
  next pass needs a leaf of the free-running clock near every spare
  cluster.
- A stage-7 key bit drives 72 fF through one ``INVx4`` to the four slots'
  key copies and the level-2 step, and its slew costs 457 ps at the first
  gate of the node step. Placement estimated that net far shorter than its
  route around the channel mouths. Repair on the extracted wires (the ECO's
  ``repair_design``) took the worst slack from -400 to -229 ps before its
  routing step stalled.

Not done
--------

A sign-off run of the top, flat timing, the IR drop sum and the tree's
timing ECO have not completed in this pass.
