Seventh pass: router mend, the top on the tree's global-route views
====================================================================

The sixth pass left the tree engine's detailed route at 15 violations,
unchanged over its last four iterations, and the top routed but judged on
the fifth pass's tree views. This pass caps the tree's router, mends what it
leaves in a step of its own, and runs the top again from synthesis on views
of the sixth pass's tree (variant ``t11``) written from its global routes.
It was run by stages, like the fifth and sixth passes, not as one ``make
signoff``. The flow is that of the commit that adds this record.

Tree engine: the router's last violations
-----------------------------------------

The detailed route of ``t11`` was run again from the same global routes at
the same 12 threads, and it repeated the sixth pass's run violation for
violation (14,748, 6,616, 6,577, 2,996 ...). The 15 that it could not clear
lie in two places: the level-2 memory's pin corner at its north-west end
(x = 113.9 to 116.0 um, y = 81.2 to 95.3 um), where stage-6 and stage-8 data
nets meet the memory's M4 pins and the M5 straps' via stacks, and the north
band just west of it (x = 99.7 to 105.3 um, y = 99.1 to 102.6 um)::

   Short           net:net2965 net:data_8\[17\]            M3  (113.976, 86.116)
   Metal Spacing   net:data_8\[123\] inst:u_level2.u_macro  M4  (114.035, 85.200)
   Lef58CutSpacingTable net:net2958 net:net3620            V4  (114.408, 87.096)

The picture (``runs/acl_tree-corner.png``, x = 98 to 120 um, y = 80 to
102 um of the capped route, written by ``flow/lib/image.tcl`` with
``IMAGE_AREA``) shows the centre column between the slot 1 high leaf memory
(left) and the level-2 memory (right), filled with M5 verticals and M3 from
the north band down, and the north band above the level-2 memory's pin
corner as crowded. The global route gave this place no overflow at a 12%
layer adjustment.

The router now stops after 24 iterations (``DETAILED_ROUTE_END_ITERATION``),
and a mend step (``flow/lib/route_mend.tcl``, ``make mend-BLOCK``, and part
of the ``final``, ``route``, ``droute`` and ``complete`` targets) reads its
violation report, removes the wires of every net named in a violation and
runs the router again from the routed database. It fails when any violation
is left after two rounds, so no database with violations goes on.

The mend keeps the global-route guides of every net. Two trials on the
routed merge (``base``, 0 violations) showed why:

======================================  ===========  ===================================
Trial                                   Nets routed  Router result
======================================  ===========  ===================================
guides of every other net cleared,      173          161 violations after 5 iterations,
cells within 1.5 um of two points                    no progress, stopped
every guide kept, two nets              2            77, 77, 77, 1, 1, 0
``make mend-acl_merge``, every guide    7            114, 80, 77, 1, 1, 0; second round
kept, two violations named                           finds none and the step passes
======================================  ===========  ===================================

With the other guides cleared, the router keeps those nets' wires as they
are and cannot move them out of the way. With every guide kept, its first
iteration visits the whole block (about six minutes for the merge at three
threads) but starts from the routed wires, not from track assignment: 77
violations against 1,961 in the merge's first route.

Top: changes from the sixth pass
--------------------------------

Scan inputs in func mode
   The flow's constraints gave every path from ``scan_en`` and
   ``scan_in`` ten cycles for setup. Sign-off times ``scan_in`` in func
   mode to the partitions' scan pins in one cycle, so the flow never
   repaired the 400 um from the south edge to the north tree row, and the
   sixth pass missed by 199.2 ps on ``scan_in[5]``. The relief now covers
   ``scan_en`` alone.

Spare flops
   As ordinary sinks of the register taps, the top's spare flops left 193
   clock pins over the slew limit (186.0 ps at ``spare_c87``). They are now
   hung on the nearest functional leaf as in the tree engine. The top's
   spare flops lie 76.7 um from the nearest leaf flop on average and 240.7
   um at most, since many clusters serve repeaters in the north region and
   the channels, far from any register, so 206 relay buffers are used for
   98 spare flops.

West pin band
   The first global route ended with 12 overflows of one track, all in the
   first column of global cells inside the west edge (y = 213 to 245 um),
   where the body inputs reach their input buffers. The stock flow then
   stopped after its repair (EST-0005, no valid global routes). The
   horizontal layers now keep 20% for the detailed router instead of 25%,
   and the global route ends with no overflow.

Tree views
   The top reads the tree of ``t11``, whose views were written from its
   global routes (``abstract.tcl`` now estimates on the global routes where
   a stage has them). The tree's pins moved from the fifth pass's, so the
   top was placed again.

Top: clock taps on the routed wires
-----------------------------------

The sixth pass's routed top was timed tap by tap on its own extraction. The
clock tree stage balances the taps on the placement estimate, and the
global routes agree with it, but the extracted wires do not::

   tap         placement  global routes  extracted   (ps, SS)
   east            853.8          654.5      541.2
   west            756.9          654.4      642.2
   north_east      715.7          655.2      611.4
   north_west      802.3          645.6      593.7

The east column's port registers came out 101 ps before the west column's,
which is the sixth pass's port register skew of 101.1 ps. A clock ECO on the
routed top (``flow/plaster_acl/clock_eco.tcl``, ``make
clock-eco-plaster_acl``, in ``make signoff`` after the top's finish) now
measures each tap on the extracted wires and takes pad buffers out of the
chain ahead of each late tap, or adds them ahead of an early one, at about
16 ps a buffer, towards the earlier column tap and with the offsets of the
clock tree stage (merge -60 ps, north-west +20 ps). On the sixth pass's
routed top it took out 24 of the 92 pads (west 6, north-east 4, north-west
2, merge 3, trees 4 and 5) and sent 5 nets to the router.

Top: the key profile gates
--------------------------

The first global route of the new top ended with setup at -149.7 ps after
repair, on the four clock gates of the key profiles in the west column::

   u_key_crossbar.g_profile_gate[1].u_profile_gate.u_icg/ENA   -150.9 ps
   u_key_crossbar.g_profile_gate[2].u_profile_gate.u_icg/ENA   -147.7 ps
   from the profile registers (worst)                          +253.4 ps
   u_update_engine.command_pending to its own D, from u_merge  +12.5 ps

The gates' enable is the update engine's profile write, which comes from
its command registers in the north region, 380 um away, and a clock gate's
own clock runs about 90 ps ahead of the registers behind it. The sixth pass
met this path by 7.6 ps on its routed wires, so it is a path of the
floorplan that repair closes or not by chance. The update engine cannot be
clocked earlier, because the merge's command handshake into it has only
12.5 ps. The clock tree stage now puts pad buffers ahead of each profile
gate, by half the difference between the gates' slack and the worst slack
from the profile registers, which the gate's registers follow: 13 pads a
gate, and the estimate then gives the gates +39.1 ps. Hold repair in the
same stage mends the scan links into the profile registers.

With the gates padded, the second global route ended at -58.8 ps after
repair with three endpoints left, all of them scan outputs in func mode::

   u_tree1/clk                      585.8
   u_tree1/scan_out[0] (acl_tree)  1255.1   669.3 ps through the tree's view
   output1707/Y (BUFx12f)          1616.5   290.1 ps, alone on the wire to the south edge
   scan_out[2]                     1620.8
   required                        1560.6   (10 ps external delay)
                                   -60.2    slack (VIOLATED)

The profile gates then had +3.5 to +12.6 ps and the paths from the profile
registers +3.6 ps, as the padding intends. Trial ``s9`` set each scan output
buffer at its pin, so that the long net became the buffer's input, which
repair can buffer. It made the port worse (-71.9 ps) and left hold on
``u_tree2/scan_in[0]`` at -93.8 ps, so it was dropped. The tree's view takes
669.3 ps from its clock pin to ``scan_out[0]``, because the tree's own func
mode budget for its scan outputs is all but 10 ps of the cycle as well, so
neither level owns the wire to the south edge. The cure is a tighter func
mode budget on the partitions' scan outputs, which needs another tree
route.

Top: detailed route and finish
------------------------------

The top of ``s8`` routed clean in 12 iterations (1 h 51 min at 8 threads,
beside the tree engine's router)::

   25,666 → 11,020 → 10,426 → 2,019 → 751 → 273 → 94 → 77 → 77 → 1 → 1 → 0

The mend step found nothing to do. The flow's final report (SS, on the
tree's global-route views, before the clock ECO) gives setup -111.9 ps, TNS
-3,552 ps, hold -106.6 ps and 337 pins over the slew limit::

   u_tree0/tree_result[1] (acl_tree)      1157.7
   place23485/Y (BUFx2)                   1218.8   63.8 fF, slew 1305.8 ps
   u_merge/tree0_result[1] (acl_merge)    1647.0   428.1 ps of wire
                                          -111.9   slack (VIOLATED)

   u_reset_core.tree2_reset_n to u_tree2  library hold time 358.0 ps
                                          -106.6   slack (VIOLATED)

The tree result bus to the merge kept a BUFx2 from placement on about
300 um of routed wire, and the reset pins of the trees need 358 ps of hold
at the slow corner through the tree's view, so the top's hold repair on the
global routes, at 10 ps of margin, fell short on the routed wires. Both are
repairs on the routed database, which the top does not yet take.

The clock ECO on this database found the east tap earliest again (499.0 ps
at SS) and took 22 of its pads out: west 2, north-west 4, north-east 5,
merge 2, trees 4 and 5.

Tree engine: the mend on the capped route
-----------------------------------------

The first round of the mend removed the wires of 58 nets (the nets named
in the 15 violations and those of the cells that the violations touch) and
ran the router for its 24 iterations::

   1,259 → 557 → 467 → 293 → 238 → 212 → 166 → 131 → 125 → 108 → 75 ... 28 → 15 → 14 ... 7 → 3

The 3 left are all at the level-2 memory's pin corner, spacing from routes
on M2 and M4 to the memory's outline and one V3 cut pair::

   Metal Spacing         inst:u_level2.u_macro net:net3620        M2  (114.035, 85.158)
   Metal Spacing         net:data_8\[117\] inst:u_level2.u_macro  M4  (113.987, 83.088)
   Lef58CutSpacingTable  net:data_8\[63\] net:clknet_leaf_3_clock_7  V3  (113.634, 87.336)

The second round removed the wires of the 4 nets named there and ended
with 5 (35, 13, 13 ... 5), at the same corner, so the step failed as it
must. The run script of that moment wrote no database on failure (it now
writes it before failing), so the route went on as the router had capped
it, with 15 violations.

Tree engine: sign-off of the capped route
-----------------------------------------

The capped route was filled, finished and signed off (``signoff run
signoff/acl_tree.toml --record``) without its timing ECO, which crashed
(below)::

   FAIL  routing      15 router violations (the sign-off counts 14)
   FAIL  drc          rule/M4.S.1: 2 at (105.25, 99.10)
   FAIL  lvs          3 shorts: VDD to data_6[134], data_8[17] to net2965 to net3428, _03209_ to net4653
   OPEN  slack        setup -98.4 ps at SS, root_word[24] to u_level1.u_macro/addr_in[0]; 45 of 5,903 endpoints
   OPEN  clocks       port_skew 66.6 ps (data_4[65], 1 of 172); slew 230.2 ps at spare_c6 (20 pins)
   OPEN  electrical   slew 0.78 ns at place2682/A (81 pins at SS)
   PASS  equiv, rtl, bench, gatesim, mutants, coverage, crossings, sdc, constrained,
         exceptions, corners, power (34.6 mW), ir (0.77%, estimate), grid, placement, goals

Hold passes at every corner (+0.6 ps at FF, +21.6 ps at SS), against
-39.3 ps in the fifth pass, and setup moved from -833.5 to -98.4 ps.

The swap-only timing ECO crashed at its first swap (signal 11 in
``GlobalRouter::addDirtyNet``, called from ``dbInst::swapMaster``), because
no incremental global route was open. Run again on a copy (variant
``t11e``), it also sized 11 cells up and swapped the pins of 14, which would
leave the routed wires short of their pins. With the route open and
footprints and pins kept it swaps 478 cells and takes the flow's setup
from -98.4 to -64.8 ps (TNS -2,059 to -1,016 ps). Closing the route,
though, made the router remove the wires of every net on a swapped cell,
and the sign-off of that database found 1,236 nets open. The ECO now
chooses the swaps on the loaded database and makes them on a second copy
of the routed database, which no router watches. A partial sign-off of
the result (``--only parasitics,lvs,slack,clocks,electrical``) finds no
open and every parasitic annotated::

   OPEN  slack    setup -64.8 ps at SS, slot[0].u_slot/priority_10[0] to priority_11[9]; 19 endpoints
                  hold met at SS, TT and FF
   OPEN  clocks   port_skew 66.6 ps, slew 230.2 ps at spare_c6 (unchanged)
   OPEN  lvs      the 3 shorts of the capped route; no open

The worst path is now the leaf select's priority compare against its
800 ps bound, which keeps the 200 ps that the B1 deny override needs.

===================================  ===================  ===================
Item                                 Sixth pass           Seventh pass
===================================  ===================  ===================
tree router violations               15 (27 iterations)   15 (cap of 24); 3
                                                          and 5 after the
                                                          mend's rounds
tree setup, sign-off, SS             -833.5 ps (fifth)    -98.4 ps
tree hold, sign-off                  -39.3 ps (fifth)     +0.6 ps
tree setup after the swap ECO                             -64.8 ps (partial)
top global route overflow            0                    0 (12 at 25%)
top setup at global route            -74.5 ps             -58.8 ps
top router violations                0 (12 iterations)    0 (12 iterations)
top setup, flow report, routed       -134.1 ps            -111.9 ps
top hold, flow report, routed        -65.6 ps             -106.6 ps
===================================  ===================  ===================

Top: sign-off after the clock ECO
---------------------------------

The clock ECO routed its 5 changed nets clean (77, 77 ... 0 violations) and
the top was signed off on its result, with the tree of ``t11`` as its
routed views (``signoff run signoff/plaster_acl.toml --record``, 45
minutes)::

   FAIL  drc          rule/M4.S.1: 6 at (150.61, 155.76) and others
   OPEN  slack        setup -132.1 ps at SS, lookup_data[124] into u_tree2; 204 endpoints
                      hold -32.2 ps at FF, scan_in[2] into u_tree1; -5.8 ps at SS into u_tree2/rst_n
   OPEN  clocks       port_skew 62.9 ps at SS (body_data2[51] at 451.4, mean 514.2), 56.1 at TT, 51.7 at FF
                      slew 123.9 ps at spare_c17 (11 pins)
   OPEN  electrical   slew 0.77 ns at hold32426/A (335 pins), capacitance 111.5 fF (11 pins)
   OPEN  levels       acl_tree: no run of its own has judged this GDS
   PASS  routing, lvs, ir (0.90%, estimate), equiv, rtl, bench, gatesim, mutants,
         coverage, crossings, sdc, constrained, exceptions, power, grid, goals

The 6 DRC markers are the tree's own two M4.S.1 markers of its capped
route, seen in the copies that the deck's windows drew: the tree's
(105.25, 99.10) lands at (150.61, 155.78) in ``u_tree0`` (MX at 45.36,
133.92) and at (396.85, 101.26) in ``u_tree3`` (R0 at 291.6, 2.16).

The own checks on the same top: scan shift through all 13 chains and
spares pass, SLVT 11.3%, outline 2.17 and
channels 10.8 um pass, ``clk`` insertion at the port registers 532.5 ps
(659.7 ps in the sixth pass) and ``hclk`` insertion 374.0 ps (286.3 ps in
the sixth pass) miss their 300 ps. The IR sum of the top's and tree's runs
of this pass and the merge's fifth pass run (``scripts/ir_sum.py``) passes:
VDD 12.3 mV (1.76%), VSS 8.5 mV (1.22%), against 3%, estimates.

Flat timing (``scripts/flat_timing.tcl``) ran on the same sign-off runs
after a fix: its port reference had called ``all_registers -clock clk
-rise_clock -clock_pins``, where ``-rise_clock`` took ``-clock_pins`` as its
clock, so the script had failed in every session since it was changed to
the top's own registers. It fails on timing::

   mode   corner   setup (ps)    hold (ps)
   func   SS           -373.0         -6.0
   func   FF             86.9        -40.9
   shift  SS            395.8         -6.0
   shift  FF            613.8        -40.9

   lookup_data[124]/QN              564.8
   hold28773 .. hold28752 (HB4)    1191.1   five delay cells, 590 ps
   place23004/Y (BUFx3)            1328.7
   u_tree2/hold5679/Y              2087.0   758 ps, the top's wire into the tree
   u_tree2/data_3[124]/D           2118.8   -373.0 ps (VIOLATED)

The top's own sign-off reads this path as -132.1 ps at the tree's pin. The
hold delay cells that the top put on the lookup bus for the tree's input
hold spend the setup that the long wire needs.

=====================================  ===================  ===================
Top item, sign-off                     Sixth pass           Seventh pass
=====================================  ===================  ===================
setup, SS                              -199.2 ps            -132.1 ps
hold                                   -72.6 ps             -32.2 ps
port register skew, SS                 101.1 ps             62.9 ps
spare flop clock slew, TT              186.0 ps (193 pins)  123.9 ps (11 pins)
worst slew, SS                         0.81 ns (385 pins)   0.77 ns (335 pins)
clk insertion, SS (own check)          659.7 ps             532.5 ps
IR drop (estimate)                     1.15%                0.90%
=====================================  ===================  ===================

Not run
-------

No ``make signoff`` ran. The tree's sign-off ran on its capped route
without the timing ECO, and the swap ECO was judged by a partial run only. The top takes no timing repair on its routed database
yet, so its slew, the tree result bus and the hold at the trees' reset
pins stay as the flow report gives them. The B1 ECO scripts were not run
again.
