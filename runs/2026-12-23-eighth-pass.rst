Eighth pass: spare chains, scan order and the level-2 corner
============================================================

The seventh pass left the tree engine's router at 15 violations at the
level-2 memory's pin corner and the top without a timing ECO. This pass
looked at what fills that corner, tried two clock-side changes that would
empty it, made every spare pin reachable above M1 for B1, and tried the
top's ECO twice. It was run by stages, not as one ``make signoff``, from
the seventh pass's synthesis. No tree or top run of this pass reached
sign-off.

What fills the corner
---------------------

The seventh pass's tree (``t11``) holds 3,280 hold buffers, 2,454 of them
in the north band and 309 in the column channel beside the level-2 memory.
In the 20 by 20 um window over the memory's pin corner (x 100 to 120 um,
y 80 to 100 um) stand 1,815 cells with 5,010 signal pins, 629 of them hold
buffers. The clock tree stage's hold repair found 1,937 endpoints and
inserted 3,309 buffers::

   [INFO RSZ-0046] Found 1937 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 3309 hold buffers.

Following each hold buffer to the pins it serves gave 793 that feed scan
inputs only, 791 that feed scan inputs and logic, 1,222 ahead of logic and
342 on register D pins. Scan links then took half of the buffers. The
clock arrivals by clock gate at the fast corner (placement parasitics,
``t14``) differ by up to 70 ps between gated groups: the stage-4 registers
arrive at 210.9 ps on average, the stage-5 registers at 246.9 ps, and the
leaf select's result registers run 141 ps ahead of the match registers
that feed them at the slow corner, which is most of the leaf select's miss
against its 800 ps bound.

Trials
------

======  ==============================================  ==========================================
Run     Change                                          Outcome
======  ==============================================  ==========================================
t12     scan chains stitched one clock gate group at    hold at the clock tree stage: 1,604
        a time (23 groups), from t11's floorplan        endpoints, 1,518 buffers; global route
                                                        stopped in the repair's incremental
                                                        route (GRT-0232, congestion)
t13     t12 and ``-balance_levels`` for the tree        the option is obsolete (CTS-0132), the
        builder                                         run equalled t12, stopped
t14     t12's placement, spares chained                 global route: setup -111.7 ps (t11
                                                        -90.7 ps), no overflow, 2,780 hold
                                                        buffers; detailed route stopped, see
                                                        below
t15     t14, each clock gate group padded at its        groups within 35 ps (157 ps before),
        root to the latest group's mean arrival         but hold 1,998 endpoints and 3,014
        (107 BUFx12f pads)                              buffers, since the leaf memories'
                                                        gates were padded too; stopped
t16     t11's synthesis, spares chained, a keep-out     hold at the clock tree stage: 1,555
        in the column channel beside the level-2        endpoints, 3,325 buffers; global route
        memory's top pins (104.11 to 111.78 um,         failed, see below; dropped
        75.36 to 88.32 um)
======  ==============================================  ==========================================

The detailed route of ``t14`` (8 threads) started at 15,253 violations,
against 14,748 for ``t11`` (12 threads), but stood at 3,253 after nine
iterations, where ``t11`` had 588. Its report after five iterations holds
3,718 violations, 3,157 of them in the corner window, against 1,125 and 611
for ``t11``. The window held 5,189 pins, 4% more than in ``t11``, and 680
hold buffers. Grouping the chains by clock gate makes each link skip over
the other groups' registers, which the north band interleaves, so the scan
wires there grew while the hold buffers fell. The route was stopped and the
scan order by location was kept.

The keep-out of ``t16`` was first set in the floorplan script, where the
rows it cut left 93 end cells outside the rows (DPL-0004, then DPL-0033 in
detailed placement), so it moved to the placement script, after the tap
cells, ending at the row end cells. Its first global route needed 45 extra
iterations, turned off the clock root's non-default rule and stopped on a
hold buffer's net::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_clk
   [ERROR GRT-0183] Net net4065: heap underflow during 3D maze routing.

With the clock nets' rule removed before global routing, the first route
ended with no overflow at 22.79% usage (``t11``: 21.37%), but the repair's
incremental route then stopped::

   [WARNING GRT-0704] Try reduce the layer adjustment from 12% to 9%
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The cells that the keep-out moved went into the north band, which the
corner's wires also cross, so the band's demand rose. Both changes were
taken out again. The corner's fix has to lower the band's demand, and the
hold buffers are most of it: the next step is to cut the skew between the
key pipeline's clock gates on their own, leaving the leaf memories' gates
early, which ``t15`` showed matters for the memories' hold.

Spare cells chained
-------------------

The merge's first B1 trial failed the frozen M1 item on 20 new VIA12, one
on each spare output it wired, because a spare output drives nothing in A0
and has no via. Each spare gate's output now drives the first input of the
next gate in its cluster, and the last gate's output the spare flop's D
(``flow/lib/spares.tcl``), so every spare pin has a wire and a via to M2 in
A0. The merge's compare cluster also holds a NAND4xp75, which gives the
deny override's any-class term from the four inverted class registers in
one gate: the merge takes 5 gates and the override 29 counting copies.

The merge was run again with both (``m9``, flow of commit 7bc6f41):

====================================  =========================  =========================
Item                                  Fifth pass (``base``)      ``m9``
====================================  =========================  =========================
detailed route                        0 violations               0 violations
sign-off                              SIGNOFF PASS, 28 checks    SIGNOFF PASS, 28 checks
setup, hold (SS, FF)                  +16.7 ps, +12.2 ps         +12.2 ps, +7.1 ps
B1 compare reserve                    279.3 ps                   248.9 ps
====================================  =========================  =========================

::

   SIGNOFF PASS acl_merge: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The spare check (``scripts/check_spares.tcl``) accepts a cluster's chain
and fails on a chain that reaches logic: a fault that moves a functional
buffer's input onto a chain net (``scripts/faults/spares_chain.tcl``, part
of ``make test-own-checks``) gives::

   FAIL: 1 spare inputs not tied: spare_c0_nor3x1_4/A
   FAIL: 1 spare outputs drive logic: spare_c0_nor2x1_3/Y
   CHECK FAIL: 2 spare cell problems in acl_merge at fault_spares_chain

The merge's timing ECO stopped in its detailed route on a pin without an
access point, twice, also with the nets of every cell abutting a changed
one removed::

   [ERROR DRT-1231] Pin u_counters.value_17\[48\]$_DFF_P_/SI does not have access point

so the signed-off ``m9`` is its routed database without the ECO, as in the
fifth pass.

The merge's B1 ECO (``make b1-eco-acl_merge``, A0 = ``m9``) took each
spare out of its chain and wired 5 gates::

   ECO: spare_beside_nand4xp75_8     NAND4xp75_ASAP7_75t_R at (13.23, 43.20) um  A=_0663_ B=_0654_ C=_0635_ D=_0626_ -> b1_class_any
   ECO: 5 spare gates wired, 19 nets touched
   ECO: 0 routing violations on touched nets, 0 on A0's wires, 0 touched nets unrouted, 0 other nets rerouted

Its first runs stopped on dont_touch spares and tie nets in the new chain
step (ODB-0370, ODB-0373), which ``unchain_spare`` now releases and sets
again. Judged with ``signoff run signoff/acl_merge_b1.toml --only
equiv,rtl,frozen``::

   OPEN  frozen       7 of 8 items passed, 15 s
           fail layer/M1: 22 changes: _0626_ (VIA12 new at 11.961 41.229), _0635_ (VIA12 new at 11.961 40.689), ...
   PASS  equiv        6 of 6 items passed, 17 s
   PASS  rtl          6 of 6 items passed, 18 s

Each change is a VIA12 new on a net that now reaches a spare pin. Whether
these vias stand where A0 had the chain or tie net's via on the same pin
was not checked in this pass.

The top's timing ECO
--------------------

On a copy of the seventh pass's routed top (``s8e``) the ECO's repair read
-132.05 ps before it, as sign-off did, and reached 0.04 ps on its estimate
after 212 slew and 1 capacitance repairs (197 buffers, 54 cells resized),
60 threshold voltage swaps and 72 hold buffers, with 1,025 nets to route
again. Two ways of routing them failed:

==========================================  ==========================================
Route                                       Outcome
==========================================  ==========================================
every wire free, as in the mend             first iteration at 25,981 violations at
                                            90% after 45 minutes, stopped
every other wire fixed, nets of abutting    2,867 violations after five iterations
cells also removed (2,622 nets)             (1,188 after the first), stopped
==========================================  ==========================================

The router's first iteration routes every net inside each of its windows
again, so with every wire free it reworks the whole top. With the other
wires fixed, the new buffers' nets do not fit between them. The top still
takes no timing ECO, and the ECO script is unchanged.

Not run
-------

- A mend trial on ``t11``'s capped route with the nets of cells within
  3 um of each violation removed was stopped for memory before its first
  round ended.
- No sign-off ran on any tree or top database of this pass, and the top's
  variant ``s10`` (t14's global-route views, chained spares) was taken to
  global route only.
