plaster_acl: first placement
============================

The top was synthesised with the partitions as hardened blocks and placed
four times with ``make floorplan-plaster_acl place-plaster_acl`` (variant
``base``, eight threads, slow and fast corners loaded, ideal clocks). It reads
the abstracts that ``make views`` wrote from the partitions after clock tree
synthesis. Yosys gave 20,238 cells of the top's own logic and 2,805 flops,
with the same library and ABC settings as the partitions. The partitions
stayed black boxes, and ``list_kept.tcl`` found the three kept status
registers (``status_word``, ``status_transfer``, ``status_copy``).

Scan enable across the die
--------------------------

The first run placed, and ``make report-plaster_acl`` gave a WNS of
-542 ps. Every failing endpoint was the SE pin of a scan flop or a partition::

   u_ahb_slave.counter_value[37]$_SDFFE_PP0P_/SE   2366.83 2909.03 -542.20 (VIOLATED)
   header[360]$_DFF_P_/SE                           912.86 1370.87 -458.01 (VIOLATED)
   u_merge/scan_en (acl_merge)                      498.09  889.98 -391.89 (VIOLATED)

In func mode ``scan_en`` stays free so that hold is repaired on the shift
paths, and its setup was then timed at 1 GHz from a 400 ps input budget. Its
net reaches every scan flop and clock gate of the three levels from the south
edge. Timed again with ``scan_en`` relaxed, the same database showed the
other scan ports. The scan outputs of the partitions failed for the same
reason (``scan_out[9]`` -81 ps), because the partitions take 600 ps of the
cycle for their own scan paths and leave the top none for its wires. The
hclk chain was timed against ``clk``, because the SDC budgeted every scan
port on ``clk`` (``scan_out[12]`` -438 ps, ``scan_in[12]`` -311 ps).

The scan ports carry no information in func mode and change only around a
shift, which shift mode times at 10 ns. The SDC now gives every path from
and to the scan ports ten cycles for setup, with hold on the same edge, and
budgets ``scan_in[12]`` and ``scan_out[12]`` on ``hclk``. Sign-off notes
these multicycle paths as needing the project's own proof.

Two unconstrained endpoints remained, ``res_data[142]`` and
``res_data[143]``. The merge drives these bits to zero, and its abstract has
no arc for a constant output. A case analysis of 0 on the two merge pins now
states it.

Body bus and fences
-------------------

Placed freely, the two body stages sat side by side in the middle of the die
(``body_data1`` to ``body_data2`` took 225 ps), so the crossing fell on the
port paths and ``body_out`` missed by 27 ps. A fence region for each stage
made the global placer diverge::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation,
   resulting in an invalid step length (Inf or NaN).

``flow/plaster_acl/place.tcl`` now places the body registers itself on free
sites of the north rows of each column, every other slot left empty, and
fixes them before global placement. The body crossing is then the
register-to-register path, at +127.9 ps.

Long top routes
---------------

The third run had no scan or body failures, and a WNS of -243 ps on the side
bus into the merge. The stock placement stage repairs only slew and
capacitance, and the lookup bus register drove 560 um to the merge through a
chain of buffers that had never been sized for delay::

   side_valid$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)            78.9
   place27172/Y (BUFx2_ASAP7_75t_L)          fanout 2 185.1 slew
   ... seven BUFx16f and BUFx3 stages ...
   u_merge/side_valid (acl_merge)                        1090.4
   slack (VIOLATED)                                      -243.1

The hook after detailed placement (``flow/plaster_acl/repair.tcl``) now runs
``repair_timing -setup`` and legalizes again. It took 13 s, removed one
buffer and resized 17 cells, and the fourth run ends at -0.8 ps. The hold
multicycle of the third run counted in ``clk`` cycles for the hclk chain,
which put a hold check 13 ns late. Both scan multicycles now count in cycles
of the capturing clock.

Note that ``lookup_valid`` and ``side_valid`` are one register after
synthesis, because both take ``hdr_valid`` one cycle late with the same reset.
That flop drives the four trees and the merge.

Results
-------

==============================  ===========  =========  ===========  ===========
Figure                          Run 1        Run 2      Run 3        Run 4
==============================  ===========  =========  ===========  ===========
Scan multicycles, hclk chain    no           yes        yes          yes
Body registers                  free         fences     fixed        fixed
Setup repair after placement    no           no         no           yes
Result                          placed       GPL-0305   placed       placed
Cells (no taps, no partitions)  26448        not run    26187        26186
SLVT share                      14.4%        not run    14.5%        14.6%
Cell area                       3576.1 um2   not run    3437.3 um2   3437.5 um2
WNS at SS, ideal clocks         -542.2 ps    not run    -243.1 ps    -0.8 ps
TNS                             -602.5 ns    not run    -5.47 ns     -0.8 ps
Worst hold (both corners)       -14.3 ps     not run    -13177 ps    -15.0 ps
==============================  ===========  =========  ===========  ===========

Run 4 has 12,585 logic cells, 2,805 flops (2,779 scan flops and the 26
synchroniser stages), 10,771 buffers and inverters and 5 clock gates, beside
10,704 taps. The worst paths of the top's interfaces, at the slow corner:

================================  ==========  ========================================
Interface                         Slack       Worst path
================================  ==========  ========================================
lookup bus to the trees           +12.2 ps    ``side_valid`` to ``u_tree3/lookup_valid``
side bus to the merge             +9.9 ps     ``side_valid`` to ``u_merge/side_valid``
tree results to the merge         +364.2 ps   ``u_tree1`` to ``u_merge``
merge result to the result port   +477.7 ps   ``u_merge`` to ``res_data``
key crossbar                      -0.8 ps     ``header_valid`` to ``lookup_data[128]``
body bus between the columns      +127.9 ps   ``body_data1[171]`` to ``body_data2[171]``
AHB inputs                        +635.8 ps   into the hclk registers
AHB outputs                       +1078.9 ps  from the hclk registers
================================  ==========  ========================================

The worst path of the top is not the byte select but the select of the
lookup bus multiplexer. ``header_valid`` (edge 1) makes the slot idle, the
update engine turns that into ``tree_command_valid``, and that selects
between the tree command and the key for all 144 bits of ``lookup_data``
(938.5 ps of the 937.7 ps). The trees require their inputs about 250 ps
before the clock edge at their pin, because the abstracts carry their own
insertion delay (``macro clock tree delay`` -251.9 ps for a tree and
-215.5 ps for the merge). Once the top has its own tree, its registers will be
later than that ideal edge, and these margins will change.

The placed top passes ``make check-plaster_acl``: the SDC matches every
query, ``check_setup`` is clean, the partitions are fixed and on grid, the
supply grid connects for VDD and VSS, the kept status registers have all
their flops, and the floorplan targets hold::

   ok: core 647.6 by 300.2 um, long edges north and south
   ok: 5 partitions checked for orientation, 6 channels of at most 12.0 um
   ok: abstract of acl_merge blocks the top up to M6
   ok: abstract of acl_tree blocks the top up to M5
   ok: 1730 signal pins on their edges
   ok: chain 10 on clk: 1223 flops to scan_out[10]
   ok: chain 11 on clk: 1224 flops to scan_out[11]
   ok: chain 12 on hclk: 332 flops to scan_out[12]
   CHECK PASS: floorplan and scan of plaster_acl

Chains 0 to 9 go straight from each ``scan_in`` port to the partition's own
pin and back. Given a copy of the placed top with ``u_tree0`` in R0 and
``u_tree2`` moved 4 um east (part of ``make test-checks``), the floorplan
check failed as it must::

   FAIL: partition u_tree0 is R0, the target is MX
   FAIL: channel of 14.800 um between u_tree0 and u_tree2

The early sign-off run on the placed database passed lock, placement (taps),
exceptions, constrained and sdc in both modes, and ended with
``SIGNOFF PARTIAL``. Its first attempt stopped because the partition views
had no typical corner, and the abstracts are now written at the typical
corner too.

Run times were 2 min 18 s from synthesis to the power grid and 10 min 16 s
for placement, of which global placement took 5 min 18 s.

Placement on the new views
--------------------------

After the partitions lost the clock gates whose enables come from their
ports, their clock tree databases met setup (tree +1.0 ps, merge -0.9 ps),
and the top was placed again on their views. It then missed by 113 ps on
the merge command port::

   u_merge/command_data[30] (acl_merge)  877.78  991.14 -113.36 (VIOLATED)
   u_update_engine.command_data[30]$_DFFE_PP_/D  943.48 1048.29 -104.81 (VIOLATED)

The command register in the update engine held its value through a mux
whose inverter the repair had put near the merge, so both its own hold loop
and the merge pin crossed the die. A register stage now sits on the command
port in the top, and the update engine waits for ``command_done`` as
before. Placed again (place 5):

======================================  ==========  ==========
Figure                                  place 4     place 5
======================================  ==========  ==========
WNS / TNS at SS (ps, ideal)             -0.8/-0.8   +0.8/0
Own cells (no taps)                     26,186      25,905
SLVT share                              14.6%       12.2%
Lookup bus to the trees (ps)            +12.2       +20.9
Key crossbar (ps)                       -0.8        +0.8
Tree results to the merge (ps)          +364.2      +370.9
======================================  ==========  ==========

Not checked
-----------

Clocks are ideal at the top. Place 5 read the tree views of run r7, whose
global route does not converge (see "acl_tree: global route").
Hold at the top (-15 ps on the merge result into ``res_data``) is left to the
clock tree stage. Nothing is routed, the static IR drop was not analysed, and
the scan chains were traced in the netlist but not flushed in simulation.
The logic of the key crossbar gathers at the north end of the west column
and in the north-west of the north region, rather than along the header pins.
The areas above and below the merge are empty.
