Second and third full passes
============================

Both passes ran ``make signoff`` from an empty work folder, eight threads
for the tree engine and four each for the merge and the top. From the
second pass on, the top is placed and routed on the partitions' clock-tree
views while the partitions route, each partition is signed off as soon as
its routed views are written, and the top is finished on those views.

Second pass (commit 619506f, stopped)
-------------------------------------

The second pass brought the spare flops' own clock branch (record
"acl_tree: timing trials"). The merge routed in 19 minutes, and its timing
ECO routed 153 nets again with no threshold voltage swap ripped up. Its
sign-off run then failed ten checks::

   ERROR rtl   error run: yosys exited with 1: .../layout/final.v:13803: ERROR:
         Cannot add cell `\clock_spares_clk' because a signal with the same
         name was already created
   FAIL  parasitics   fail SS: 1 of 6818 loaded nets have no or partial
         parasitics (unrouted or open?): clock_spares_clk
   FAIL  clocks   fail port_skew/func/SS/clk: 0.061445 ns (at most 0.05),
         spare_c7_sdfhx1_11/CLK at 0.1934, mean 0.2548; 16 of 1009 port
         registers over

The branch buffer and its net had the same name, which the netlist readers
refuse, and the tree builder had clocked the spare flops 61 ps before the
mean of the port registers. The pass was stopped while the tree engine and
the top were in detailed routing. The top had reached global routing with
no overflow after 26 minutes of congestion iterations, and read setup
-74.4 ps on the body bus and hold +9.0 ps on the global routes.

The fix: the buffer is named ``clock_spares_PORT_buffer``, and
``flow/lib/pad_spare_clock.tcl`` delays each spare branch to the mean
clock arrival of the functional flops at the slow corner, in the clock tree
stage of every level. On the third pass's clock trees::

   acl_merge  Spare flops of clk: mean clock arrival 261.6 ps, functional flops 289.1 ps
              Round 1: 2 buffers ahead of the spare flops of clk
              Spare flops of clk: mean clock arrival 296.2 ps, functional flops 289.1 ps
   acl_tree   Spare flops of clk: mean clock arrival 407.3 ps, functional flops 441.8 ps
              Round 1: 2 buffers ahead of the spare flops of clk
              Spare flops of clk: mean clock arrival 443.2 ps, functional flops 441.8 ps

Third pass (commit 35ed777)
---------------------------

The merge routed in 15 minutes with no router violation. Its timing ECO
took 11 minutes, and its sign-off run passed::

   SIGNOFF PASS acl_merge: 27 passed; not applicable: frozen, antenna,
   rebuilt, levels, goals, faults, record

The own checks on the routed merge, run by hand with the same make targets
as ``make signoff`` uses, since the pass had not reached them:

==================================  =============================================
Check                               Routed merge, third pass
==================================  =============================================
Spares (``check-spares``)           pass: 2.95% of 815.6 um2, reach 14.3 um
                                    (gate) and 16.0 um (flop), 16 spare flops
                                    on clock tree leaves
B1 hooks (``check-b1``)             pass: compare stage reserve 279.3 ps
Targets (``check_targets.tcl``)     pass: SLVT 9.8%, outline 1.90,
                                    starting utilization 45.8%
Scan shift (``check-scan-shift``)   pass, both chains (500 and 509 flops)
Fault tests (``test-own-checks``)   each own check refused its broken input
==================================  =============================================

===========================  ==============  ==============
Merge figure                 First pass      Third pass
===========================  ==============  ==============
Setup at SS (ps)             +12.1           +4.4
Hold (ps)                    +8.8            +14.8
Static IR drop (worst rail)  0.87%           0.84%
Power on the workload (mW)   39.9            40.0
Cell area (um2)              889.1           840.4
===========================  ==============  ==============

IR drop and power rest on the typical-only SRAM views and are estimates.

The third pass was stopped after 2 hours 53 minutes, with neither the tree
engine nor the top through detailed routing:

- The tree engine's router reached 5 violations at iteration 21, as in the
  first pass, but then spent iterations 22 to 43, over 90 minutes, getting
  to 2. The tree's flow now stops the router after 22 iterations
  (``DETAILED_ROUTE_END_ITERATION``), and sign-off judges what is left.
- The top's global routing ended with no overflow after 38 minutes (setup
  -73.1 ps on the body bus, hold -62.6 ps on a spare flop's scan input, on
  the global routes). Its detailed router, on four threads beside the
  partitions, took 38 minutes for its first pass over the die (28,699
  violations) and 57 minutes for the next (11,845). The tree engine, with
  a quarter of the top's wire, needed 21 iterations. ``make signoff`` now
  stops the top at global routing while the partitions route, then routes
  it in detail with every thread (``TOP_THREADS``).

Tree engine, continued from the third pass
------------------------------------------

The tree engine's global routes from the third pass were routed in detail
again, stage by stage, with the new limit of 22 router iterations on 15
threads (``make`` targets ``do-5_2_route`` to ``do-gds``), and signed off
whole without a timing ECO. The router ended with 5 violations on M4 after
1 hour 45 minutes. The flow's final report read setup -458.6 ps. The
sign-off run::

   SIGNOFF FAIL acl_tree (not signed off): 21 passed; failed: routing, drc,
   lvs; open: slack, clocks, electrical
   fail setup/func/SS: -0.4586 ns, data_7[12]$_DFF_P_/QN to
        slot[3].u_slot/u_leaf_high.u_macro/addr_in[2]; 129 of 7694 endpoints miss
   fail port_skew/func/SS/clk: 0.093411 ns (at most 0.05), data_7[119]$_DFF_P_/CLK
        at 0.5109, mean 0.4175; 232 of 2149 port registers over
   fail shorts: 1 shorts: VSS to _00692_ on M4 at 105.060 89.634 um

=================================  ==============  ===================
Tree engine figure                 First pass      Third pass, no ECO
=================================  ==============  ===================
Setup at SS (ps)                   -400.4          -458.6
Hold (ps)                          -341.6          -90.6
Port register skew at SS (ps)      283             93.4
Worst spare flop clock slew (ps)   688             195.6 (TT)
Worst data slew at SS (ns)         1.50 (SE pin)   0.96
Router violations                  0               5
Static IR drop, worst rail         1.11%           0.75%
Power on the workload (mW)         34.8            34.2
Compare stage reserve (own check)  152.7 ps        -17.5 ps
=================================  ==============  ===================

The spare flops' own branch took the port register skew from 283 to
93 ps, and the scan enable of the spare flops no longer breaks the slew
limit. The remaining skew lies between gated and free-running leaves. The
limit on router iterations cost 5 violations at the north mouth of
channel 1 and the corner of the level-2 memory, which fail routing, DRC and
LVS. The other own checks pass on this database: spares 3.38% with a reach
of 16.6 um (gate) and 20.0 um (flop), SLVT 10.8%, outline 1.94, starting
utilization 51.7%, and the scan shift of both chains. IR drop and power are
estimates.

Not run on the third pass: the tree's timing ECO and routed views, the
top's detailed routing, GDS and sign-off, flat timing, the IR drop sum with
the top, and the own checks of the top.
