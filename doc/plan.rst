Plaster-ACL plan
================

Plaster-ACL is the ingress ACL classifier of one 400 Gb/s switch pipe. It
takes one 384-bit header vector per cycle of ``clk`` at 1.0 GHz, builds a
144-bit key, searches four decision trees at once, picks the best matching
rule, reads its 128-bit action, counts the packet and returns a 144-bit result
16 cycles later. That is 1.0 G lookups/s with no back-pressure. A 528-bit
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

The leaf select is a tournament of two-input compares (slot 0 against 1, slot
2 against 3, then the winners). The higher priority wins, and a tie goes to
the lower slot. A walk that ended on a clear child-mask bit, or a row with no
match, is a tree miss with class, priority and action index 0.

Merge, action and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~

The merge compares the four tree results by the same tournament (tree 0
against 1, 2 against 3, then the winners), a tie going to the lower tree. The
winner's action index, or the ``DEFAULT_ACTION`` address on a miss, reads a
128-bit action word from two 256x64 macros side by side.

Bits [8:0] of the action word name the counter that the lookup updates, for
hits and misses alike, so a miss counts in the counter of the default action.
The 512 counters are held in four 128x64 register files, with counter bits
[8:7] choosing the bank. The packet length reaches the merge on a 17-bit side
bus (slot valid and length) from the lookup bus register in the top.

Updates
~~~~~~~

The update engine carries out each command that the AHB slave posts to it in
an idle slot (no header taken at edge 1). The lookup bus doubles as the tree
update bus. In an idle slot it carries a tree command in place of a key, and
the command rides its bubble down to the stage of its memory, so a write
cannot meet a lookup in the same memory. A rule is written in two commands.
The low half goes into a 128-bit staging register in the tree, and the high
half then writes both macros of the slot in one bubble, so no lookup sees half
a rule. Profiles are written in the top.

The merge has a separate command port, holds one command and fires it when an
idle slot reaches the stage of its memory. At 400 Gb/s, minimum frames (84
bytes on the wire) arrive at 595 M/s, so at least 40% of the slots are idle.

Pipeline
--------

Edges are counted from the header port register (edge 1) to the result port
register (edge 16), both included.

====  ==================  ====================================================
Edge  Level               Work
====  ==================  ====================================================
1     top, west column    header port register
2     top, west column    key crossbar, lookup bus and side bus registers
3     tree                lookup bus input register
4     tree                root step, level-1 address into its memory
5     tree                level-1 node word register
6     tree                level-1 step, level-2 address into its memory
7     tree                level-2 node word register
8     tree                level-2 step, row address into the leaf macros
9     tree                all slots compared from the macro outputs, match
                          register
10    tree                leaf select, tree result register
11    merge               tree result input registers
12    merge               merge compare, winner register
13    merge               winner's or default address into the action memory
14    merge               action word register
15    merge               merge result register, counter read address
16    top, east column    result port register
====  ==================  ====================================================

The latency is fixed at 16 against the limit of 20. If placed timing needs
them, up to three repeater stages may be added on long top routes, and one
register on the leaf macro outputs (latency 17). If you add a stage, change
the latency in "Plaster-ACL interface" with it.

The counter bank takes its read address at edge 15, the sum is registered at
edge 16 and written at edge 17. A read compares its index with the two updates
still in flight, newest first, and takes the newer value. A counter write or
clear from the bus enters at edge 16 in place of the sum of its idle slot, so
it passes through both bypass stages. Written at edge 17, it would be undone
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

===============  ===============  ================================  ===============  ======  ===========  ============
Level            Module           Instances                         Cells (planned)  Layers  Utilization  Outline (um)
===============  ===============  ================================  ===============  ======  ===========  ============
top              ``plaster_acl``  1                                 10,000 own       M1-M7   not set      600 x 300
tree engine      ``acl_tree``     4 (``u_tree0`` to ``u_tree3``)    20,000 each      M1-M5   52%          230 x 130
merge partition  ``acl_merge``    1 (``u_merge``)                   18,000           M1-M6   46%          50 x 236
===============  ===============  ================================  ===============  ======  ===========  ============

The planned 108,000 placed cells are estimates. A bottom-up count of the logic
above gives about half:

- A tree has about 1,330 flops (mostly the key beside the walk), about 2,700
  cells of node steps and about 600 per comparator, about 10,000 cells with
  buffers. Each further rule per leaf adds about 900.
- The merge has about 950 flops and a 64-bit counter adder with its bypass,
  about 3,000 cells.
- The top has about 2,800 flops and a 144-bit 48-to-1 crossbar, about 11,800
  cells with the body bus repeaters.

The measured counts of the first synthesis are recorded in runs/ and in the
README. If the design is far from the plan, the planned size is corrected in
the documents, and the design is not padded or cut.

``RULES_PER_LEAF`` stays at 4. At 5 the B1 deny override would need four
comparators per tree, 4 x 8 + 6 = 38 placed spare gates against the limit of
30, and a three-deep select whose inserted spare gates (60 to 100 ps each)
would exceed the 200 ps reserve.

Outline derivation
~~~~~~~~~~~~~~~~~~

Utilization counts cells, taps and macros over the core area. A partition's
core area is its macro area plus its cell area, divided by its starting
utilization. Cell area is taken at 0.16 um\ :sup:`2` per placed cell, an
estimate that allows for scan flops (0.36 um\ :sup:`2`) and upsizing at the
slow corner.

=======  ================  ==========================  ================  ============
Level    Macros (um2)      Cells (um2, estimate)       Core (um2)        Outline (um)
=======  ================  ==========================  ================  ============
tree     12,299            3,200                       29,800 at 52%     230 x 130
merge    2,528             2,880                       11,760 at 46%     50 x 236
=======  ================  ==========================  ================  ============

The tree height is a leaf macro (84 um) under the level-2 macro (42 um) with
keep-outs, about 130 um, and the width follows from the area. The eight leaf
macros take 133.8 um of the width, which leaves about 96 um for four
comparator channels of about 20 um and the gaps between pairs.

The merge macros are stacked over 218 um of its east edge. The merge is 236 um
high, so that it faces both tree rows and leaves 64 um above it for the body
bus.

Once you have the measured areas of the first synthesis, recompute the
outlines, the spare area and the SLVT share from them. At the bottom-up count
a tree would be about 205 um wide.

Clocks, modes and resets
------------------------

=========  ==========  ==========  ==========================================
Clock      ``func``    ``shift``   Logic
=========  ==========  ==========  ==========================================
``clk``    1.0 ns      10 ns       everything but the AHB slave
``hclk``   2.5 ns      10 ns       AHB-Lite slave and its register file
=========  ==========  ==========  ==========================================

The clocks are asynchronous, and the partitions see ``clk`` only. In ``shift``
mode ``scan_en`` is held at 1. Paths between the domains, and from the reset
pins, are held to a maximum delay of 1.0 ns rather than cut.

Functional flops have a synchronous reset or none, because no ASAP7 scan flop
has an asynchronous reset. ``rst_n`` and ``hresetn`` are asynchronous at the
pins. Each is synchronised into both domains by two-stage synchronisers with
asynchronous assertion, kept off the scan chains. Both halves of a crossing
are held in reset while either domain is in reset.

The core reset is a closed-loop handshake. When ``rst_n`` falls, the AHB side
first blocks transfers to the core. The core reset starts once the ``clk``
side has seen that confirmation, and it ends only after the AHB side has seen
the core in reset. No transfer can complete with OKAY while the core is in
reset, and a pulse of any width gives a full reset. A fanout pipeline of equal
depth takes the core reset to the registers of the top and the ``rst_n`` pin
of each partition, so the lookup path enters and leaves reset on one cycle.
Cycle counts are given in "Plaster-ACL interface", section "Resets".

The ``clk`` pin is on the north edge near x = 270 um, over the channel between
the tree columns. Its trunk runs down that channel into the middle channel,
where the tree clock pins are, and along the north region to both columns and
the merge. Insertion to the port registers is budgeted at 300 ps at the slow
corner. ``hclk`` enters beside the AHB pins and stays local to the AHB block.

Floorplan
---------

::

               north edge: AHB-Lite, hclk and hresetn, clk and rst_n at x = 270
   +-----+-------------------------------------------------------------+----+
   |     |  north region: AHB slave, register file, update engine,     |    |
   |     |  crossings, body bus on M6 and its repeaters                |    |
   |     +----------------------+---+----------------------+           |    |
   |     |      leaf band       |   |      leaf band       |           |    |
   |     |  u_tree0 (MX)        | c |  u_tree2 (MX)        |  +-----+  |    |
   |west |      node band       | l |      node band       |  |     |  |east|
   |     +----------------------+ k +----------------------+  | u_  |  |    |
   |     |  middle channel: lookup bus, side bus, results     |merge|  |    |
   |     +----------------------+   +----------------------+  |     |  |    |
   |     |      node band       |   |      node band       |  | R0  |  |    |
   |     |  u_tree1 (R0)        |   |  u_tree3 (R0)        |  |     |  |    |
   |     |      leaf band       |   |      leaf band       |  |     |  |    |
   +-----+----------------------+---+----------------------+--+-----+--+----+
                          south edge: scan_en, scan_in, scan_out

The top is 600 by 300 um, with its long edges north and south. The regions
below follow from the estimated outlines.

================  ============  ==========  ===================================================
Region            x (um)        y (um)      Contents
================  ============  ==========  ===================================================
west column       0 to 24       0 to 300    header and body input registers, key crossbar,
                                            profiles, lookup bus register
``u_tree1``       36 to 266     0 to 130    R0
``u_tree3``       278 to 508    0 to 130    R0
middle channel    36 to 520     130 to 142  lookup bus, side bus, tree results
``u_tree0``       36 to 266     142 to 272  MX
``u_tree2``       278 to 508    142 to 272  MX
clock channel     266 to 278    0 to 272    ``clk`` trunk
``u_merge``       520 to 570    0 to 236    R0
over ``u_merge``  508 to 582    236 to 272  body bus, clock to the east column
north region      24 to 582     272 to 300  AHB slave, register file, update engine, crossings,
                                            body bus repeaters
east column       582 to 600    0 to 300    result and body output registers, core status word
================  ============  ==========  ===================================================

The channels are 12 um, the most the top allows. The lookup edge of each tree
faces the middle channel, so the north row is mirrored about the x axis. Tree
results leave at the east end of the lookup edge and enter the merge on its
west edge, and the merge drives the result from its east edge.

The merge owns M1 to M6 and the top's M7 runs north-south over it, so no top
route crosses the merge from west to east. The body bus and the clock to the
east column therefore run through the north region. The body bus runs on M6,
with M7 for its turns and its repeaters in the north region. Over the merge
its 528 wires need about 34 um of M6 tracks, which the 64 um above the merge
provides. The body pins are placed on the northern part of the west and east
edges. Top routes over the trees use M6 and M7.

Inside a tree the leaf macros are paired by slot. The two halves of slot *k*
face each other across a channel, the west one mirrored (MY) so that both pin
edges face it, and comparator *k* sits in that channel. The four pairs form
the south band. The node SRAMs, the root, the node steps and the lookup bus
registers form the north band at the lookup edge. Row addresses and write data
reach the leaf band on M5 over the macros.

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
scan       south    ``scan_en``, ``scan_in``,           40% of the shift period
                    ``scan_out``
=========  =======  ==================================  ==================================

Timing is closed at the slow corner (SS, 0.63 V, 100 C) and the fast corner.
The setup uncertainty is 30 ps on ``clk`` and 75 ps on ``hclk``, and the hold
uncertainty is 8 ps. On-chip variation is 5%, and the fakeram views are
derated by a further 10% because they are typical only. SLVT cells may be at
most 28% of the cells of each level. The budgets at the partition pins are
derived from these in "Plaster-ACL constraints".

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
into the nearest channel. Spare flops hang on existing clock leaves and scan
chains. Extra clusters with inverters and majority gates are placed beside
each leaf select and the merge compare.

For the deny override, A0 brings the class bit to each comparator of the leaf
select and the merge compare, whose win term is a separate net. B1 replaces
the win term by the majority of (win, own class, inverted other class), two
spare gates per comparator. That is 12 gates in the designs (6 in
``acl_tree``, 6 in ``acl_merge``) and 30 counting placed copies, at the limit
of 30. Because the class bit is masked with the match and a tree miss sends
class 0, the majority term cannot let a non-matching deny rule win. A spare
gate 30 um away costs 60 to 100 ps, and B1 can neither add, move nor resize a
cell. A0 therefore closes the leaf select and the merge compare with at least
200 ps of setup slack at the slow corner, enough for the two-deep tournament.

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
  them. If the leaf stage misses at the slow corner after placement, the
  register on the leaf macro outputs is added.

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
