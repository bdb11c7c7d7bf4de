Plaster-ACL plan
================

Plaster-ACL is the ingress ACL classifier of one 400 Gb/s switch pipe. It
takes one 384-bit header vector per cycle of ``clk`` at 1.0 GHz, builds a
144-bit key, searches four decision trees at once, picks the best matching
rule, reads its 128-bit action, counts the packet and returns a 144-bit result
17 cycles later. That is 1.0 G lookups/s with no back-pressure. A 528-bit
packet-body bus from the parser passes west to east through two register
stages beside the lookup path.

The block is built in ASAP7 as three hardened levels. The top ``plaster_acl``
holds the ports, the key crossbar, the AHB-Lite slave on ``hclk`` and the
update engine, and places four tree engines ``acl_tree`` (``u_tree0`` to
``u_tree3``) and one merge partition ``acl_merge`` (``u_merge``). You will
find the ports, formats, registers and ordering rules in "Plaster-ACL
interface".

Function
--------

Key and trees
~~~~~~~~~~~~~

The key crossbar in the top fills each of the 18 key bytes from one of the 48
header bytes, by one of four stored profiles named in header bits [17:16].
The profile number is decoded to one-hot at the header port register, which
keeps four copies of it. Each copy picks the selects of four or five key
bytes, so that no register drives all 108 select muxes.

The trees follow the bit-selecting scheme of "KickTree: A Recursive
Algorithmic Scheme for Packet Classification with Bounded Worst-Case
Performance". A node branches on a few non-wildcard key bits, chosen one at a
time by the local optimal strategy, which favours the bit that splits the
remaining rules most evenly (section 3.2). A rule with a wildcard at a chosen
bit, or beyond the leaf limit, is kicked out to the next tree (section 3.3).
No rule is replicated, so an update touches one tree (section 3.5.2). Software
builds the trees with four bits per node, as in the paper's evaluation
(section 4.1), three node levels and ``RULES_PER_LEAF`` rules per leaf.

A walk takes three node steps: the root in registers, level 1 in a 128-word
memory and level 2 in a 256-word memory. Each step selects up to four key bits
by position, tests the child mask at the index they form and adds the count of
mask bits below the index to the child base. The last step names a leaf row.

Leaf compare and select
~~~~~~~~~~~~~~~~~~~~~~~

A 256-bit rule is held as two 128-bit halves in a pair of leaf macros. Each
slot has a comparator for the two prefixes, the four port bounds, the masked
other bits and the valid bit. The class bit is ANDed with the match before the
match register, so a rule that does not match carries class 0.

Each slot is a kept module (``acl_leaf_slot``) with its own copy of the key
and its own copy of the staging register. A single key register and a single
staging register sent about 430 nets into each 12.5 um compare channel, and
global routing did not converge. With the copies about 180 nets enter a
channel.

The leaf row address is registered twice on its way to the macros. At edge 8
the level-2 step ends in a row address register for each slot, placed beside
the step in the node band, together with the slot's read and write enables.
At edge 9 the two macros of the slot take the address from that register,
and the slot's key copy is loaded from the stage-8 data register. The step
then has a cycle with a short hop, like the level-1 step, and the spread to
the leaf macros has a cycle of its own with no logic. The address pins of a
leaf macro are at the end of its pin edge that faces the node band, so a
register at the channel mouth would have left the spread in the step's
cycle. With the step and the spread in one cycle, the level-2 step drove
eight macros in four channels across the whole block, and the path missed by
458.6 ps at the slow corner after routing in the fourth full pass, through
three placement and repair trials (run records "acl_tree: timing trials" and
"Fourth full pass"). The stage costs one cycle and 187 flops a tree: 144 in
the stage-8 data register, ten address and enable bits in each slot and
three control bits.

A rule write takes its high half from the stage-8 data register and its low
half from the slot's staging copy, both at edge 9. The staging copies load
from the stage-8 data register at edge 9 of a low-half command.

The leaf select plays every pair of slots in parallel (six two-input
compares at four slots) and then picks the slot that beats all others, so one
compare sits between the match register and the tree result register. The
higher priority wins, and a tie goes to the lower slot. A walk that ended on
a clear child-mask bit, or a row with no match, is a tree miss with class, priority and action index 0.

Merge, action and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge compares the four tree results in a tournament (tree 0 against 1,
2 against 3, then the winners), a tie going to the lower tree. The
winner's action index, or the ``DEFAULT_ACTION`` address on a miss, reads a
128-bit action word from two 256x64 macros side by side.

Bits [8:0] of the action word name the counter that the lookup updates, for
hits and misses alike, so a miss counts in the counter of the default action.
The 512 counters are held in four 128x64 register files, with counter bits
[8:7] choosing the bank. The packet length reaches the merge on a 17-bit side
bus (slot valid and length) from the lookup bus register in the top. The
merge delays it from edge 3 to edge 15, beside the tree pipeline, so that the
slot valid tells an idle slot at the action and counter stages.

Updates
~~~~~~~

The update engine carries out each command that the AHB slave posts to it in
an idle slot (no header taken at edge 1). The lookup bus doubles as the tree
update bus. In an idle slot it carries a tree command in place of a key, and
the command rides its bubble down to the stage of its memory, so a write
cannot meet a lookup in the same memory. A rule is written in two commands.
The low half goes into the 128-bit staging register, which every slot of the
tree copies, and the high half then writes both macros of the slot in one
bubble, so no lookup sees half a rule. Profiles are written in the top.

The merge has a separate command port, holds one command and fires it when an
idle slot reaches the stage of its memory. The command and the merge's done
flag each pass a register of the top on their way between the update engine,
which sits beside the key crossbar, and the merge, so the engine finishes a
merge command one cycle after the merge has carried it out. At 400 Gb/s, minimum frames (84
bytes on the wire) arrive at 595 M/s, so at least 40% of the slots are idle.

Pipeline
--------

Edges are counted from the header port register (edge 1) to the result port
register (edge 17), both included.

====  ==================  ====================================================
Edge  Level               Work
====  ==================  ====================================================
1     top, west column    header port register, profile number decoded
2     top, west column    key crossbar, lookup bus and side bus registers
3     tree                lookup bus input register
4     tree                root step, level-1 address into its memory
5     tree                level-1 node word register
6     tree                level-1 step, level-2 address into its memory
7     tree                level-2 node word register
8     tree                level-2 step, row address register at the mouth of
                          each slot's channel, stage-8 data register
9     tree                row address into the leaf macros, key copy in each
                          slot
10    tree                all slots compared from the macro outputs, match
                          register
11    tree                leaf select, tree result register
12    merge               tree result input registers
13    merge               merge compare, winner register
14    merge               winner's or default address into the action memory
15    merge               action word register
16    merge               merge result register, counter read address
17    top, east column    result port register
====  ==================  ====================================================

The latency is fixed at 17 against the limit of 20. If placed timing needs
them, up to three repeater stages may be added on long top routes. If you add
a stage, change the latency in "Plaster-ACL interface" with it.

The counter bank takes its read address at edge 16, the sum is registered at
edge 17 and written at edge 18. A read compares its index with the two updates
still in flight, newest first, and takes the newer value. A counter write or
clear from the bus enters at edge 17 in place of the sum of its idle slot, so
it passes through both bypass stages. Written at edge 18, it would be undone
by a packet one slot behind it. The register file model returns unknown data
when one address is read and written on the same edge, to expose a missing
bypass.

Node and action SRAM outputs are registered before use. The fakeram macros
have a typical view only (0.7 V, 25 C) with a clock-to-output of 218 ps,
derated by 10% to about 240 ps, and a read, a node step and the next address
setup do not fit in one cycle. The leaf stage is the exception, because
registering a leaf row costs 1,024 flops per tree. Each comparator sits
between its two macros and compares straight from their outputs, with about
440 ps left after the macro output.

Memories
--------

=====================  ======================  =============  ====  =====  =====  ========================
Use                    Master                  Size (um)      Tree  Merge  Total  Wrapper
=====================  ======================  =============  ====  =====  =====  ========================
level-1 nodes          ``fakeram7_128x64``     16.72 x 21.6   1            4      ``acl_sram_128x64``
level-2 nodes          ``fakeram_256x64``      16.72 x 42     1            4      ``acl_sram_256x64``
leaf rows              ``fakeram_256x128``     16.72 x 84     8            32     ``acl_sram_256x128``
actions                ``fakeram_256x64``      16.72 x 42            2     2      ``acl_sram_256x64``
counters, 1R1W         ``fakeregfile_128x64``  8.36 x 33.6           4     4      ``acl_regfile_128x64``
=====================  ======================  =============  ====  =====  =====  ========================

The block holds 46 macros. A tree at 4 rules per leaf holds 1,024 rules. For
the power grid, each ``fakeram_256x128`` is taken at 3.0 mW, each
``fakeram_256x64`` at 2.0 mW and each 128x64 macro at 1.5 mW. These are
estimates, giving 27.5 mW per tree and 10 mW in the merge.

The project writes its own simulation models of the masters. The kit has no
model of ``fakeram7_128x64``, gives ``fakeregfile_128x64`` one port where the
macro has separate read and write ports, and ORs the write data into the old
word in its other models. Clock gates use ``acl_clock_gate`` around the kit's
ICG, and synchronisers use ``acl_sync``.

Levels and sizes
----------------

===============  ===============  ================================  ================  ======  ===========  =================
Level            Module           Instances                         Cells (measured)  Layers  Utilization  Die (um)
===============  ===============  ================================  ================  ======  ===========  =================
top              ``plaster_acl``  1                                 26,186 own        M1-M7   not set      651.888 x 304.560
tree engine      ``acl_tree``     4 (``u_tree0`` to ``u_tree3``)    10,304 each       M1-M5   52%          231.984 x 118.800
merge partition  ``acl_merge``    1 (``u_merge``)                   3,798             M1-M6   46%          118.800 x 62.640
===============  ===============  ================================  ================  ======  ===========  =================

The cell counts are the placed cells without taps of the first placement of
each level (run records "acl_tree: first placement", "acl_merge: first
placement" and "plaster_acl: first placement"). Together they make about
71,200 placed cells with ``RULES_PER_LEAF`` at 4, against the first estimate
of 108,000. The planned size is corrected to the measured one, and nothing is
padded.

=======  ==============  ===============  ========
Level    First estimate  Bottom-up count  Measured
=======  ==============  ===============  ========
tree     20,000          about 10,000     10,304
merge    18,000          about 3,000      3,798
top      10,000          about 11,800     26,186
total    108,000         about 54,800     71,200
=======  ==============  ===============  ========

The trees and the merge are near the bottom-up count. The top is more than
twice its count, because 10,771 of its cells are buffers and inverters.

The tree engine has since grown by the key and staging copies of its slots
(see "Leaf compare and select"). It has about 13,000 cells, from the placement
run that followed the change. That figure is an estimate and is not yet in a
run record. From the larger netlist (1,479.3 um\ :sup:`2` of cells) the tree
floorplan derives a core of 230.256 by 116.640 um, so the top outline will
grow when the tree views are written again.

``RULES_PER_LEAF`` stays at 4. At 5 the B1 deny override would need four
comparators per tree, 4 x 8 + 6 = 38 placed spare gates against the limit of
30, and a three-deep select whose inserted spare gates (60 to 100 ps each)
would exceed the 200 ps reserve.

Outline derivation
~~~~~~~~~~~~~~~~~~

Utilization counts cells, taps and macros over the core area. The floorplan
script of each partition takes the cell and macro area of its synthesised
netlist, divides it by the starting utilization and shapes the result as a
rectangle of about 2:1 with its long edges north and south. Both edges are
then rounded up to the floorplan grid, and the core margin is 2.16 um on
every side. The grid, the macro positions and the minimum widths are given in
"Plaster-ACL floorplans".

=======  ============  ===========  =============  =================  =================
Level    Macros (um2)  Cells (um2)  Core (um2)     Core (um)          Die (um)
=======  ============  ===========  =============  =================  =================
tree     12,299.2      1,174.1      25,910 at 52%  227.664 x 114.480  231.984 x 118.800
merge    2,528.1       461.7        6,500 at 46%   114.480 x 58.320   118.800 x 62.640
=======  ============  ===========  =============  =================  =================

The cell area is that of the netlist before the scan swap, about
0.14 um\ :sup:`2` per cell. Rounding leaves the tree at 51.7% and the merge at
44.8%, and placement brings them to 52.4% and 46.5%. The area also sets the
tree height, because a leaf with the level-1 memory above it needs only
107.8 um.

The merge is a 2:1 block of 118.8 by 62.64 um on the axis of the middle
channel, not the tall strip of 50 by 236 um that the estimate gave. Its
measured area at 46% gives 118.8 by 62.6 um as a 2:1 rectangle, and the
requirement asks for rectangles of about 2:1 with their long edges north and
south. Its six macros stand in three facing pairs along the south edge.
Centred on the middle channel, its west edge still faces the channel from
both tree rows.

The top outline is derived from the partition dies in "Plaster-ACL
floorplans", section "Top level". Channels of 10.8 um, two columns of 21.6 um
and a north region of 51.84 um give a core of 647.568 by 300.240 um and a die
of 651.888 by 304.560 um.

Clocks, modes and resets
------------------------

=========  ==========  ==========  ==========================================
Clock      ``func``    ``shift``   Logic
=========  ==========  ==========  ==========================================
``clk``    1.0 ns      10 ns       everything but the AHB slave
``hclk``   2.5 ns      10 ns       AHB-Lite slave and its register file
=========  ==========  ==========  ==========================================

The clocks are asynchronous, and the partitions see ``clk`` only. In ``func``
mode ``scan_en`` is held at 0, so only the functional paths are timed and the
port registers are the interface registers. In ``shift`` mode ``scan_en`` is
an input timed at 10 ns with the other scan ports, setup and hold. Paths
between the domains, and from the reset pins, are held to a maximum delay of
1.0 ns rather than cut, in both modes.

Functional flops have a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. ``rst_n`` and ``hresetn`` are asynchronous at the
pins, and each enters the design only through two-stage reset synchronisers
(``acl_reset_sync``) that are set at once and released on the clock. They
are kept off the scan chains. The output of a reset synchroniser can change
at any moment, so it may only reset flops. Where it steers a flop that it
does not reset, it first passes two more flops of the same clock
(``acl_sync``), so that every flop that it steers sees one value on one
edge.

- ``rst_n`` has its reset synchroniser in the ``hclk`` domain. Its delayed
  copy blocks transfers to the core and sets the hold that starts the core
  reset. The ``clk`` domain takes that hold through ``acl_sync`` and drives
  the core reset down the fanout pipeline. The AHB side unblocks only after
  it has seen the end of that pipeline leave reset and the ``clk`` half of
  the crossings come up again. Neither ``hresetn`` nor its copies touch this
  handshake, so a core reset runs whole while the AHB side is in reset.
- ``hresetn`` has a reset synchroniser in each domain. In the ``hclk``
  domain its output idles the bus at once. In the ``clk`` domain its delayed
  copy holds the ``clk`` half of every crossing within 4 ``clk`` cycles.
  Only then does the delayed ``hclk`` copy, two ``hclk`` edges later, reset
  the register file and the ``hclk`` half of the crossings, so the words
  that the ``clk`` domain reads never change under it. The ``clk`` half
  waits to be released until it has seen that copy fall.

Both halves of a crossing are held in reset while either domain is in reset.
The command and counter crossings are level handshakes of request and
acknowledge, and the status copy is a toggle loop whose clear word travels
with each acknowledge. Both clocks must run while either reset is asserted and released, because
each reset is a handshake between the domains. A reset pulse must be at
least 100 ps wide, above the synchronisers' minimum set pulse at the slow
corner.

The core reset is a closed-loop handshake. When ``rst_n`` falls, the AHB side
first blocks transfers to the core. The core reset starts once the ``clk``
side has seen that confirmation, and it ends only after the AHB side has seen
the core in reset. No transfer can complete with OKAY while the core is in
reset, and a pulse of any width from 100 ps up gives a full reset. A fanout pipeline of equal
depth takes the core reset to the registers of the top and the ``rst_n`` pin
of each partition, so the lookup path enters and leaves reset on one cycle.
Cycle counts are given in "Plaster-ACL interface", section "Resets".

The ``clk`` pin is on the north edge near x = 261 um, over the channel between
the tree columns. Its trunk runs down that channel into the middle channel,
where the tree clock pins are, and along the north region to both columns and
the merge. Insertion to the port registers is budgeted at 300 ps at the slow
corner. ``hclk`` enters beside the AHB pins and stays local to the AHB block.

Floorplan
---------

::

                    north edge: clk and rst_n at x = 261, AHB-Lite, hclk, hresetn
   +-----+-------------------------------------------------------------+-----+
   |     |  north region: AHB slave, reset control,                    |     |
   |     |  body bus on M6                                             |     |
   |     +--------------------+---+--------------------+---+-----------+     |
   |     |     leaf band      |   |     leaf band      |   |  spare    |     |
   |     |  u_tree0 (MX)      | c |  u_tree2 (MX)      | m |           |     |
   |     |     node band      | l |     node band      | e +-----------+     |
   |west +--------------------+ k +--------------------+ r |           |east |
   |     |  middle channel: lookup bus, side bus, tree   | g |  u_merge  |     |
   |     |  results                                      | e |  (R0)     |     |
   |     +--------------------+   +--------------------+   |           |     |
   |     |     node band      |   |     node band      |   +-----------+     |
   |     |  u_tree1 (R0)      |   |  u_tree3 (R0)      |   |           |     |
   |     |     leaf band      |   |     leaf band      |   |  spare    |     |
   +-----+--------------------+---+--------------------+---+-----------+-----+
                          south edge: scan_en, scan_in, scan_out

The top die is 651.888 by 304.560 um, with its long edges north and south.
The regions below are those that the flow placed from the measured partition
outlines.

================  ==================  ====================  ===============================================
Region            x (um)              y (um)                Contents
================  ==================  ====================  ===============================================
west column       2.160 to 23.760     2.160 to 302.400      header and body input registers, key crossbar,
                                                            profiles, lookup bus register, update engine
``u_tree1``       23.760 to 255.744   2.160 to 120.960      R0
``u_tree3``       266.544 to 498.528  2.160 to 120.960      R0
middle channel    23.760 to 509.328   120.960 to 131.760    lookup bus, side bus, tree results
``u_tree0``       23.760 to 255.744   131.760 to 250.560    MX
``u_tree2``       266.544 to 498.528  131.760 to 250.560    MX
clock channel     255.744 to 266.544  2.160 to 250.560      ``clk`` trunk
merge channel     498.528 to 509.328  2.160 to 250.560      tree results
``u_merge``       509.328 to 628.128  95.040 to 157.680     R0
spare areas       509.328 to 628.128  2.160 to 95.040,      spare cells and decap
                                      157.680 to 250.560
north region      23.760 to 628.128   250.560 to 302.400    AHB slave, reset control,
                                                            body bus
east column       628.128 to 649.728  2.160 to 302.400      result port register, core status word,
                                                            body output registers
================  ==================  ====================  ===============================================

The channels are 10.8 um, under the 12 um that the top allows. Soft
blockages keep the top's own logic out of them and let the repeaters of
timing repair in. The lookup edge of each tree faces the middle channel, so
the north row is mirrored about the x axis. Tree results leave at the east
end of the lookup edge and enter the merge on its west edge, and the merge
drives the result from its east edge.

The merge owns M1 to M6 and the top's M7 runs north-south over it, so no top
route crosses the merge from west to east. The body bus and the clock to the
east column therefore run through the north region. The body bus runs on M6,
with M7 for its turns, and its 528 wires need 38.6 um of the 51.84 um region
once the M6 straps have taken their share. Its registers are fixed in the
north part of each column beside the body pins, so the whole crossing is a
register-to-register path. Top routes over the trees use M6 and M7.

Inside a tree the leaf macros are paired by slot. The two halves of slot *k*
face each other across a channel, the west one mirrored (MY) so that both pin
edges face it, and slot *k* with its key and staging copies sits in that
channel. The four pairs form the south band. The node memories face a channel
in the centre column between slots 1 and 2, and the root, the node steps and
the lookup bus registers form the north band at the lookup edge. Row
addresses and write data reach the leaf band on M5 over the macros.

Power
-----

The trees carry M1 rails and straps up to M5, with M5 supply pins. The merge
goes up to M6, with M6 pins. The top adds M6 and M7 straps over the trees and
M7 straps over the merge, with M7 pins, and feeds the partition pins from
them. The static IR drop limit of 3% per rail is shared, 1.5% for each
partition and 1.5% for the top, because the drops of the levels add.

Timing budgets
--------------

=========  =======  ==================================  ==================================
Interface  Edge     Ports                               Budget
=========  =======  ==================================  ==================================
header     west     ``hdr_valid``, ``hdr_vec``          input 450 ps
result     east     ``res_valid``, ``res_data``         output 450 ps
body in    west     ``body_in``                         input 550 ps
body out   east     ``body_out``                        output 550 ps
AHB-Lite   north    ``ahb_*``                           input 1.1 ns, output 1.0 ns
scan       south    ``scan_en``, ``scan_in``,           ``scan_en`` at 0 (func), 40% of
                    ``scan_out``                        the period (shift)
=========  =======  ==================================  ==================================

Timing is closed at the slow corner (SS, 0.63 V, 100 C) and the fast corner.
The setup uncertainty is 30 ps on ``clk`` and 75 ps on ``hclk``, and the hold
uncertainty is 8 ps. On-chip variation is 5%, and the fakeram views are
derated by a further 10% because they are typical only. SLVT cells may be at
most 28% of the cells of each level. The budgets at the partition pins are
derived from these in "Plaster-ACL timing constraints".

Scan, spares and the B1 hooks
-----------------------------

A project script swaps the functional flops for SDFH scan flops, and chains
are stitched by location within one level and one clock domain. The top has 13
chains: two for each partition, two for its ``clk`` registers and one for its
``hclk`` registers, numbered as in "Plaster-ACL interface", section "Top-level
ports". Synchronisers stay off the chains, and clock gates take ``scan_en`` on
their test enable.

Each level holds spare cells of 2% of its cell area, mixed gates and scan
flops, in clusters so that each cell has one within 30 um. That means a
cluster pitch of at most 42 um, with clusters that would fall on a macro moved
into the nearest channel. Spare flops hang on the nearest leaf of the functional clock tree and on
the scan chains. Extra clusters with majority gates, inverters, a NOR3 and an OR2
are placed beside each leaf select and the merge compare.

For the deny override, A0 brings the class bit of every slot to the leaf
select and of every tree to the merge compare. The leaf select plays every
pair of slots in parallel, so a tree has six comparators and the merge
three, and rewriting each win term at two gates a comparator would take 54
gates counting placed copies.
B1 therefore masks the hits ahead of the comparators instead: each slot's (or
tree's) hit becomes MAJ(hit, class, ~any class), where ~any class is the NOR
of all four class bits (one NOR3 and one OR2). Because the class bit is
masked with the match, a class bit is set only with its hit, and the majority
equals hit AND (class OR no class anywhere). A result with its class bit then
beats any without, and priority decides within a class, with the comparators
unchanged. That is six gates a tree and six in the merge, 30 counting placed
copies, at the limit of 30. A spare gate 30 um away costs 60 to 100 ps, and B1
can neither add, move nor resize a cell. A0 therefore closes the leaf select
and the merge compare with at least 200 ps of setup slack at the slow corner.
A hit passes one spare gate ahead of the comparators, and a class bit three
(OR2, NOR3, MAJ). The kit's only four-input NOR is an xp master, which the
flow does not use. Whether the reserve covers the class path is measured by
the B1 timing sign-off, on A0's layout.

The no-match flag goes into reserved bit 2 of the core status word. Its
reserved bits are real registers on both sides of the crossing, and the
write-one-to-clear data reaches the ``clk`` domain for each of them. The
status word sits in the east column beside the result stage, so the flag's set
term is local. Synthesis must keep these registers, although nothing sets them
in A0.

Known risks
-----------

Key crossbar and its fanout
  The crossbar has a whole cycle in the west column. The lookup bus register
  then drives about 500 um along the middle channel through repeaters to an
  input register at the lookup edge of each tree.

Node step between SRAM reads
  The node word and the key are registered. The 16 prefix counts of the child
  mask do not depend on the key, so they are formed while the bit selection
  runs and the index picks one. About 700 ps remain from the node word
  register to the next address pins.

Leaf rows in crowded channels
  Each comparator reads only the two macros whose pin edges face its channel.
  Soft blockages keep other cells out of the channels if the placer crowds
  them. The row address registers sit beside the level-2 step, so the step's
  cycle ends in the node band, and the route to the four channels has the
  next cycle to itself. The stage-8 data register also takes the key copies
  and the write data off the stage-7 data nets that feed the step.

Merge compare at the end of four return paths
  The tree results are registered at the west edge of the merge, so the wires
  and the compare each get a whole cycle.

Pass-through on the same top tracks
  The body bus has a whole cycle between the columns, on M6 in the north
  region, and the clock entering on the north edge keeps the insertion at both
  columns within budget.

References
----------

Yao Xin, Yuxi Liu, Wenjun Li, Ruyi Yao, Yang Xu and Yi Wang, "KickTree: A
Recursive Algorithmic Scheme for Packet Classification with Bounded Worst-Case
Performance", ANCS '21, ACM, 2021.
