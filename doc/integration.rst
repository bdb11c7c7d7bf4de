Plaster-ACL integration
=======================

Plaster-ACL is handed off as three hardened levels of the ASAP7 kit: the top
``plaster_acl``, which you place in the chip, and inside it four tree engines
``acl_tree`` (``u_tree0`` to ``u_tree3``) and one merge partition
``acl_merge`` (``u_merge``). Each level comes with its layout, abstract,
timing models at three corners, netlist, parasitics and the constraints of
both modes. The behaviour at the ports is specified in "Plaster-ACL
interface", and the derivation of every budget in "Plaster-ACL timing
constraints".

The views are built for two revisions. A0 is the base design (flow variant
``base``). B1 is the metal-only revision of "Plaster-ACL B1 revision",
written by its ECO script into the flow variant ``b1``. The partitions'
A0 and B1 views can be built from their routed databases, and so can the
top's A0 views, from the fifteenth pass's routed top. The status of each
level's sign-off, and of the top's B1, is given in the README.

Levels
------

=================  =========  ======================  =======  ============  ===========
Level              Instances  Die (um)                Routing  Supply pins   Signal pins
=================  =========  ======================  =======  ============  ===========
``plaster_acl``    1          670.032 x 308.880       M2-M7    M7 straps     1730
``acl_tree``       4          235.440 x 120.960       M2-M5    M5 straps     176
``acl_merge``      1          119.232 x 62.640        M2-M6    M6 straps     459
=================  =========  ======================  =======  ============  ===========

The partition outlines are those of the A0 abstracts built from the routed
databases. The top outline is that of its current placement, as derived in
"Plaster-ACL floorplans", section "Top level". The supply nets are ``VDD``
and ``VSS`` at every level. The abstract of each level blocks every layer
that it routes over its whole outline, so a route of the level above can
cross a tree on M6 and M7 only and the merge on M7 only.

Pins
----

All top-level signal pins are on the edges below. The east and west pins use
M4 and M6, and the north and south pins M5, the flow's default layer for
pins on a horizontal edge.

=======================================  =====  =================
Pins                                     Edge   Span (um)
=======================================  =====  =================
``hdr_valid``, ``hdr_vec``               west   97.20 to 159.84
``body_in``                              west   164.16 to 304.88
``res_valid``, ``res_data``              east   77.2 to 179.84
``body_out``                             east   164.16 to 304.88
``clk``, ``rst_n``                       north  283.2 to 289.2
``ahb_*``, ``hclk``, ``hresetn``         north  306.2 to 507.0
``scan_en``, ``scan_in``, ``scan_out``   south  266.2 to 306.2
=======================================  =====  =================

The partition pins are given as a share of the edge, from its west or south
end. Every tree pin is on M5. The merge's east and west pins are on M4 and
its north and south pins on M5.

==============  ================================================  =====  =============
Level           Pins                                              Edge   Share of edge
==============  ================================================  =====  =============
``acl_tree``    ``clk``, ``rst_n``, ``tree_id``, ``lookup_*``     north  0.20 to 0.58
``acl_tree``    ``tree_result``                                   north  0.74 to 0.94
``acl_tree``    ``scan_en``, ``scan_in``, ``scan_out``            south  0.44 to 0.56
``acl_merge``   ``tree0_result`` to ``tree3_result``              west   0.05 to 0.95
``acl_merge``   ``side_*`` and the command port inputs            north  0.02 to 0.48
``acl_merge``   ``clk``, ``rst_n``                                north  0.48 to 0.56
``acl_merge``   ``command_done``, ``read_*``                      north  0.60 to 0.95
``acl_merge``   ``result_valid``, ``result_data``                 east   0.05 to 0.95
``acl_merge``   ``scan_en``, ``scan_in``, ``scan_out``            south  0.02 to 0.10
==============  ================================================  =====  =============

Port budgets
------------

A port budget is the delay outside the level, given as an input or output
delay. It counts from the mean clock arrival at the level's own registers,
not from the clock pin: the SDC gives every port delay the register nearest
that mean as its reference pin. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 5 fF. The sign-off command judges the SDC against its
``[[timing.port]]`` entries. An entry ``input_ns = [least, most]`` requires
the SDC's ``-min`` to be at most the first figure and its ``-max`` at least
the second.

These are the budgets of the top:

==================================================  =====  ========  ==========  ===========  ==================
Ports                                               Mode   Clock     Input (ps)  Output (ps)  Set in
==================================================  =====  ========  ==========  ===========  ==================
``hdr_valid``, ``hdr_vec``                          func   ``clk``   450                      locked limits
``res_valid``, ``res_data``                         func   ``clk``               450          locked limits
``body_in``                                         func   ``clk``   550                      locked limits
``body_out``                                        func   ``clk``               550          locked limits
``ahb_*``                                           func   ``hclk``  1100        1000         locked limits
``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``  func   ``clk``   400         10           top configuration
``scan_in[12]``, ``scan_out[12]``                   func   ``hclk``  400         10           top configuration
``rst_n``, ``hresetn``                              both   own       0                        SDC, locked in shift
every other port                                    shift  own       4000        4000         locked limits
==================================================  =====  ========  ==========  ===========  ==================

Every least delay is 0. The shift budgets are 40% of the 10 ns shift period.
The resets are asynchronous and reach only the reset synchronisers, and the
paths from each reset pin to them are bounded at 1 ns inside the top. The
partition budgets split each path
that crosses a partition edge between the partition and the top. They are
derived in "Plaster-ACL timing constraints", section "Partition budgets",
and listed in each partition's own sign-off configuration, which is not
locked.

Clocks and resets
-----------------

=========  ======  ===========  =================  ================
Clock      Mode    Period (ps)  Setup uncertainty  Hold uncertainty
=========  ======  ===========  =================  ================
``clk``    func    1000         30 ps              8 ps
``hclk``   func    2500         75 ps              8 ps
``clk``    shift   10000        30 ps              8 ps
``hclk``   shift   10000        30 ps              8 ps
=========  ======  ===========  =================  ================

The clocks are asynchronous to each other, and both must run whenever
either reset is asserted or released. The partitions see ``clk`` only, on
their own ``clk`` pin. Every path between the two clock domains is held to
1 ns by ``set_max_delay -ignore_clock_latency`` with its hold check removed,
rather than cut.

``rst_n`` and ``hresetn`` are asynchronous and active low at the pins, and
each enters the top only through a two-stage reset synchroniser that is set
at once and released on the clock. ``rst_n`` is synchronised into the
``hclk`` domain, and the ``clk`` domain takes the core reset from there as a
hold through a two-stage synchroniser. ``hresetn`` has a reset synchroniser
in each domain. The reset sequence
and its cycle counts are given in "Plaster-ACL interface", section
"Resets". The ``rst_n`` pin of a partition is synchronous: the top drives it
from a reset fanout pipeline of equal depth, so that the top and every
partition leave reset on the same cycle.

The clock insertion to the top's port registers is budgeted at 300 ps at the
slow corner. The routed top of the fifteenth pass measures 554.8 ps on
``clk`` and 255.8 ps on ``hclk``. If you balance the chip clock to the 300
ps budget, the header and result registers are clocked 255 ps later than
it assumes, so balance to the measured figure. Inside the partitions, the A0 timing models
give these insertions from the ``clk`` pin to the registers, for a rising
clock:

=============  ==================  ==================  ==================
Level          slow (ps)           typical (ps)        fast (ps)
=============  ==================  ==================  ==================
``acl_tree``   284.5 to 505.8      214.4 to 391.5      175.2 to 328.5
``acl_merge``  205.3 to 267.1      154.4 to 202.9      126.2 to 167.2
=============  ==================  ==================  ==================

The figures are those of the timing models that the thirteenth pass wrote
for the top from the partitions' routed databases.

Supplies and IR drop
--------------------

Each level brings its supply pins out as straps of its top routing layer,
which the level above joins from the layer over them: the top's M6 straps
feed the tree engines' M5 pins, and its M7 straps feed the merge's M6 pins
and form the top's own supply pins. The static IR drop limit is 3% of the
supply on each rail, shared as 1.5% for the top and 1.5% for each partition.
A partition sits inside the top's grid, so its drop adds to the top's, and
``scripts/ir_sum.py`` adds the top's drop to that of the worse partition.

=================  ========  =======================================================
Level              Share     Measured
=================  ========  =======================================================
``plaster_acl``    1.5%      1.16% at sign-off (fifteenth pass)
``acl_tree``       1.5%      0.87% at sign-off (thirteenth pass)
``acl_merge``      1.5%      0.86% at sign-off (thirteenth pass)
=================  ========  =======================================================

Every figure is an estimate, because the memories have typical views
only. The sum of the top's drop and the worse partition's, from the
sign-off runs of the fifteenth pass's top and the thirteenth pass's
partitions, is 2.01% on VDD and 2.03% on VSS.

Scan
----

The top has 13 scan chains, each with its own ``scan_in`` and ``scan_out``
bit, and one ``scan_en`` for all. In func mode ``scan_en`` must be 0, and in
shift mode both clocks run at 100 MHz. Every chain stage is an ``SDFH`` flop
with only a QN output, so each stage inverts.

=======  ======================  ========  ================================
Chains   Level                   Clock     Flops per chain
=======  ======================  ========  ================================
0 to 7   ``u_tree0`` to          ``clk``   1173 and 1163 (chains 0 and 1 of
         ``u_tree3``                       the tree engine)
8, 9     ``u_merge``             ``clk``   509 and 517
10, 11   top                     ``clk``   1318 and 1362
12       top                     ``hclk``  354
=======  ======================  ========  ================================

Tree *t* owns chains 2\ *t* and 2\ *t*\ +1, which run from ``scan_in`` of
the top straight to the tree and back to ``scan_out``. The partition counts
include the spare flops, which are spliced into the chains. The reset
synchronisers and the other synchronisers stay off the chains. The counts
are those that the scan shift check traced on the fifteenth pass's routed
top. Chains 10, 11 and 12 do not invert from ``scan_in`` to ``scan_out``,
the others do.

Latency
-------

A lookup takes exactly 17 rising edges of ``clk``, counted from the header
port register (edge 1) to the result port register (edge 17), both
included. A header taken at edge *n* gives its result just after edge
*n* + 16. The body bus takes two edges. Inside, the tree engine samples the
lookup bus at edge 3 and drives its result from a register at edge 11, and
the merge samples the tree results at edge 12 and drives the result from a
register at edge 16. The stage of every edge is listed in "Plaster-ACL
plan", section "Pipeline".

Views
-----

The hand-off views of a level are written into
``build/views/REVISION/LEVEL``:

===========================  ==================================================================
File                         Contents
===========================  ==================================================================
``LEVEL.gds``                the layout streamed out by the flow
``LEVEL.lef``                the abstract, with its pins and every routing layer blocked
``LEVEL_slow.lib``           timing model at the slow corner (SS)
``LEVEL_typical.lib``        timing model at the typical corner (TT)
``LEVEL_fast.lib``           timing model at the fast corner (FF)
``LEVEL.v``                  the netlist, without fillers, taps and decaps
``LEVEL.spef``               the parasitics extracted from the routed layout
``LEVEL_CORNER.spef``        a link to ``LEVEL.spef`` for each corner
``LEVEL_func.sdc``           the constraints of func mode, as sign-off reads them
``LEVEL_shift.sdc``          the constraints of shift mode, as sign-off reads them
``source.txt``               the database, its SHA-256 and the commit the views were built at
===========================  ==================================================================

The kit has a single extraction rule set, so there is one extraction per
level. The three corner SPEF files are the same file, and no corner has
RC of its own. The timing models of each corner are written in an OpenROAD
session that loads that corner alone, because with several corners loaded
the fast model gets the slow delays. They are written from the level's SDC
without its port drivers, as the top reads its partitions, so that the
driver of the clock pin is not counted into every arc. The memories have a
typical view only, which is read at every corner and derated by 10% in the
SDC. The kit has no layout of the memories, so their cells are empty in
every GDS. The SDC files are in ps and fF, and their port delays name the
register nearest the mean clock arrival of the routed level as reference
pin.

To build the views, run:

.. code-block:: sh

   make views THREADS=2

By default this builds every level of A0 and B1. ``VIEW_LEVELS`` and
``VIEW_REVISIONS`` restrict it to a subset, for example
``make views VIEW_LEVELS="acl_tree acl_merge" VIEW_REVISIONS=A0``, and
``VIEW_DIR`` moves the output from ``build/views``. The partitions are built
before the top, whose timing models read theirs. Before anything is written
the target checks that every selected level has its routed database
(``build/flow/results/asap7/LEVEL/VARIANT/6_final.odb``) and a GDS no older
than it, and that the top has its partitions' views. It fails with a list of
what is missing, so while the top's B1 has no routed database, ``make
views`` with no variables fails. The log of each level is in ``build/views/logs``.

The A0 views of all three levels were built this way in the fifteenth
pass, with ``VIEW_REVISIONS=A0``. Earlier, those of ``acl_tree`` and
``acl_merge`` were compared with the flow's own files. Apart from their
date lines, their timing models at all three corners, abstracts and
netlists are the same as those the flow writes for the top from the same
databases, and their SPEF is the same as the flow's final extraction.

The partitions' abstracts that the top is built on are a separate target,
``make abstracts``, described in "Plaster-ACL floorplans".
