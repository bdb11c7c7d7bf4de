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

