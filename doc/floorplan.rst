Plaster-ACL floorplans
======================

Both partitions are hardened blocks of the ASAP7 kit with their long edges
north and south. Each outline is derived from the netlist itself: the
floorplan script of the block sums the LEF outlines of every cell and macro
after synthesis, divides by the starting utilization of the level and shapes
the result as a 2:1 rectangle. The height is then raised where the macros
need it, and both edges are rounded up to the floorplan grid.

Floorplan grid
--------------

The core origin, the core edges and the south and west edges of the macros
lie on a grid of 2.16 um in y and 0.432 um in x. In y this is a whole number
of rows (0.27 um) and of M4 tracks (0.048 um), so every fakeram pin, which is
on M4 at the macro's west edge, lands on a track whatever the macro's height.
In x it is a whole number of sites (0.054 um) and of M5 tracks (0.048 um). A
macro that is flush with an east edge keeps its own width and is placed from
that edge. The core margin is 2.16 um on every side.

Macros are placed in R0 or MY only. Their pins are on M4 at the west edge in
R0, so a rotated macro would put horizontal pins on a horizontal edge. A
mirrored macro (MY) has its pins on its east edge. The rows around every
macro are cut with a keep-out of 2.16 um in x and 1.08 um in y.

Tree engine
-----------

The tree engine holds eight leaf memories (``fakeram_256x128``, 16.72 by
84 um), the level-1 node memory (``fakeram7_128x64``, 16.72 by 21.6 um) and
the level-2 node memory (``fakeram_256x64``, 16.72 by 42 um).

=============================  ==================================================
Quantity                       Value
=============================  ==================================================
Cells at floorplan             1174.1 um2 (1287 flops, before the scan swap)
Macros                         12299.2 um2
Starting utilization           52% target, 51.7% after rounding
Core                           227.664 by 114.480 um (aspect 1.99)
Die                            231.984 by 118.800 um
Routing layers                 M2 to M5, supply pins on M5
=============================  ==================================================

Derivation. 13473.3 um2 at 52% needs a core of 25910 um2. A 2:1 rectangle of
that area is 227.6 by 113.8 um, which the grid rounds to 227.664 by
114.480 um. The width must hold four leaf pairs, two back-to-back gaps and the
centre column: 4 x (2 x 16.72 + 10.8) + 2 x 4.32 + 34.36 = 220.0 um at the
narrowest channels, so the measured area sets the width. The height must hold
a leaf, its keep-out and the level-1 memory above it, 84 + 2.16 + 21.6 =
107.8 um, which the area also exceeds.

Leaf memories stand against the south edge in four pairs, one per rule slot,
slots 0 and 1 west of the centre column and slots 2 and 3 east of it. In each
pair the low half is mirrored and the high half is not, so that both pin
edges face the channel between them, where the slot's ``acl_rule_match``
compares the rule against the key. The channel takes what the width leaves
after the column: (227.664 - 2 x 4.32 - 34.36) / 4 - 33.44 = 12.7 um, rounded
down to 12.528 um. The backs of neighbouring pairs are 4.32 um apart, so that
only keep-out lies between them.

The centre column (35.2 um wide) holds the level-2 memory in R0 at its east
side, with its top level with the leaf tops (y = 44.16 to 86.16 um). The
level-1 memory stands in MY against the north edge, directly above the slot 1
high half, so that its pin edge is the west edge of the column. Both node
memories therefore face the 14 um channel in the column, where the level-1
and level-2 steps and the leaf address sit. The leaf address then fans out
east and west at the height of the leaf address pins.

The level-2 memory is not placed against the north edge, although that is
nearer the lookup pins. There it would cut the north band from the north edge
to the leaf band, and the rows on either side would no longer share an M2
rail. The east half of the supply grid was then an island with no path to
the west half, and ``check_power_grid`` failed for both supplies. Level with
the leaf tops, it leaves the north band rows unbroken across the block.

===============================  ======  ===============  =========
Macro                            Orient  x, y (um)        Faces
===============================  ======  ===============  =========
``slot[0].u_leaf_low.u_macro``   MY      2.160, 2.160     channel 0
``slot[0].u_leaf_high.u_macro``  R0      31.232, 2.160    channel 0
``slot[1].u_leaf_low.u_macro``   MY      52.272, 2.160    channel 1
``slot[1].u_leaf_high.u_macro``  R0      81.344, 2.160    channel 1
``u_level1.u_macro``             MY      81.648, 95.040   column
``u_level2.u_macro``             R0      112.320, 44.160  column
``slot[2].u_leaf_low.u_macro``   MY      133.488, 2.160   channel 2
``slot[2].u_leaf_high.u_macro``  R0      162.560, 2.160   channel 2
``slot[3].u_leaf_low.u_macro``   MY      183.600, 2.160   channel 3
``slot[3].u_leaf_high.u_macro``  R0      213.104, 2.160   channel 3
===============================  ======  ===============  =========

Some registers are set by hand before global placement
(``flow/acl_tree/place.tcl``) and fixed. Each slot's key and staging copies
and its match, class, priority and action registers stand in the north 32.4
um of its own channel, where the stage-8 bus comes in and the leaf select
takes the matches out. The stage-7 and stage-8 data registers and the
slots' row address registers stand in the north band over the centre
column, beside the level-2 step. Left to the placer, slot 1's priority
registers went into slot 2's channel, and the global route of their clock
net ran round the memories with 93.5 fF.

The top places the tree twice in its north row, mirrored about the x axis,
so the north edge of the tree in R0 faces the top's middle channel. All
functional pins are on the north edge on M5:

====================================  ======  ==========================
Pins                                  Edge    Span of the die width
====================================  ======  ==========================
``clk``, ``rst_n``, ``tree_id``,      north   0.20 to 0.58
``lookup_*``
``tree_result``                       north   0.74 to 0.94
``scan_en``, ``scan_in``,             south   0.44 to 0.56
``scan_out``
====================================  ======  ==========================

Merge partition
---------------

The merge holds the two action memories (``fakeram_256x64``) and the four
counter banks (``fakeregfile_128x64``, 8.36 by 33.6 um).

=============================  ==================================================
Quantity                       Value
=============================  ==================================================
Cells at floorplan             461.7 um2 (993 flops, before the scan swap)
Macros                         2528.1 um2
Starting utilization           46% target, 44.8% after rounding
Core                           114.480 by 58.320 um (aspect 1.96)
Die                            118.800 by 62.640 um
Routing layers                 M2 to M6, supply pins on M6
=============================  ==================================================

Derivation. 2989.8 um2 at 46% needs 6500 um2, a 2:1 rectangle of 114.0 by
57.0 um, which the grid rounds to 114.480 by 58.320 um. The three macro pairs
and a west strip of at least 12.96 um need 114.4 um of width, so at this
size the macros fill the south edge almost from end to end.

The 42 um action memories cannot stand above one another on a 58 um edge, so
all six macros stand against the south edge as three facing pairs, east to
west: the action memories, then banks 2 and 3, then banks 0 and 1. The high
action memory is flush with the east edge. Each pair keeps an 8.64 um channel
between its pin edges for the action address and the counter data, and the
band above the macros (16 to 24 um) and the west strip take the rest of the
logic.

=====================================  ======  =============
Macro                                  Orient  x, y (um)
=====================================  ======  =============
``u_counters.u_bank0.u_macro``         MY      15.120, 2.160
``u_counters.u_bank1.u_macro``         R0      31.816, 2.160
``u_counters.u_bank2.u_macro``         MY      44.496, 2.160
``u_counters.u_bank3.u_macro``         R0      61.624, 2.160
``u_action_low.u_macro``               MY      74.304, 2.160
``u_action_high.u_macro``              R0      99.920, 2.160
=====================================  ======  =============

======================================  =====  ================
Pins                                    Edge   Span of the edge
======================================  =====  ================
``tree0_result`` to ``tree3_result``    west   0.05 to 0.95
``side_*`` and the command port inputs  north  0.02 to 0.48
``clk``, ``rst_n``                      north  0.48 to 0.56
``command_done``, ``read_*``            north  0.60 to 0.95
``result_valid``, ``result_data``       east   0.05 to 0.95
``scan_en``, ``scan_in``, ``scan_out``  south  0.02 to 0.10
======================================  =====  ================

Power grid
----------

Both blocks have M1 and M2 follow-pin rails and M5 straps of 0.12 um at a
5.4 um pitch. The merge adds M6 straps of 0.288 um at 5.4 um. The straps of
the top layer (M5 in the tree, M6 in the merge) are the block's supply pins,
which the top joins from the layer above.

The core M5 straps run on over the memories and drop onto their M4 supply
pins through a macro grid that has only that connection. A macro grid with
straps of its own stops the core straps at the macro's edge, and each memory
is then an island. ``check_power_grid`` passes for VDD and VSS in both
blocks after placement.

Top level
---------

The top ``plaster_acl`` places the four trees and the merge as hardened
blocks and holds its own logic in two columns and a north region around
them. Its outline is derived from the measured partition outlines: the tree
die is 235.44 by 120.96 um and the merge die 119.232 by 62.64 um.

=============================  ==================================================
Quantity                       Value
=============================  ==================================================
Channels between partitions    10.8 um (at most 12 um)
West column                    43.2 um wide
East column                    10.8 um wide
North region                   51.84 um high
Core                           665.712 by 304.560 um (aspect 2.19)
Die                            670.032 by 308.880 um (206,960 um2)
Routing layers                 M2 to M7, supply pins on M7
=============================  ==================================================

Derivation. The trees form a 2 by 2 array with one channel between the
columns and one between the rows, so the array is 2 x 235.44 + 10.8 =
481.68 um wide and 2 x 120.96 + 10.8 = 252.72 um high. The merge stands one
channel east of the array. The west column takes 43.2 um and the east
column 10.8 um, so the core is 43.2 + 481.68 + 10.8 + 119.232 + 10.8 =
665.712 um wide. The north region carries the body bus, whose 528 wires need
33.8 um of M6 tracks at the 0.064 um pitch, or 38.6 um once the M6 straps
have taken their share. With the AHB slave and the update engine beside it,
the region is rounded up to 51.84 um, and the core is 252.72 + 51.84 =
304.56 um high. The die stays under the outline goal of 207,000 um2.

The west column holds the key crossbar and the body input registers. In
the fourth full pass it was 21.6 um wide, and the placer pushed the crossbar
into the north region under the body bus, where 274 of the 298 router
violations that were left lay. The column is now twice as wide, and the
east column gives up half its width, because the result and body output
registers need only a narrow strip and the areas north and south of the
merge (119.232 by 95.04 um each) are free for the rest of the top's logic.

The key crossbar band spans the whole west column, centred on the middle
channel where the lookup bus leaves. It is sized from the synthesised area
of the crossbar (the input cone of the lookup bus registers), the header,
profile, lookup bus and side bus registers, 1,307.6 um2 for 10,100 cells, at
a density of 0.5, which leaves room for the scan flops, the input buffers and
timing repair: 43.2 by 62.64 um, from y = 97.20 to 159.84 um. The header
registers are set in rows at its west side beside their pins, and the lookup
bus and side bus registers at its east side, at the mouth of the middle
channel, so the crossbar is placed between them. A placement region for the
global placer made it diverge (GPL-0305), as a fence for the body
registers had before.

A channel of 10.8 um keeps 6.48 um of rows between the keep-outs of two
partitions side by side, and 8.64 um (32 rows) in the middle channel. The
channels hold only the repeaters that timing repair puts on the lookup bus
and the tree results. Each channel is covered by a soft placement blockage,
which keeps the top's logic out during global placement but lets repair
buffers in.

===========  ======  ==================  ===========================
Partition    Orient  x, y (um)           Edge at the middle channel
===========  ======  ==================  ===========================
``u_tree1``  R0      45.360, 2.160       north (lookup edge)
``u_tree0``  MX      45.360, 133.920     south (lookup edge)
``u_tree3``  R0      291.600, 2.160      north (lookup edge)
``u_tree2``  MX      291.600, 133.920    south (lookup edge)
``u_merge``  R0      537.840, 97.200     west edge spans the channel
===========  ======  ==================  ===========================

The lookup edge of every tree faces the middle channel (y = 123.12 to
133.92 um), so the lookup bus runs along that channel from the west column
and the tree results leave at its east end. The merge is centred on the
channel, so its west edge, where the tree results enter, faces the channel
from both rows. The merge drives the result from its east edge into the
east column.

================  ====================  ====================  ==============================================
Region            x (um)                y (um)                Contents
================  ====================  ====================  ==============================================
west column       2.160 to 45.360       2.160 to 306.720      key crossbar band (y 97.20 to 159.84), update
                                                              engine registers north of it, body input
                                                              registers in the north
clock channel     280.800 to 291.600    2.160 to 254.880      ``clk`` trunk
middle channel    45.360 to 537.840     123.120 to 133.920    lookup bus, side bus, tree results
merge channel     527.040 to 537.840    2.160 to 254.880      tree results
north region      45.360 to 657.072     254.880 to 306.720    AHB slave, reset control,
                                                              body bus
beside the merge  537.840 to 657.072    2.160 to 97.200,      spare cells, repair buffers, the top's other
                                        159.840 to 254.880    logic
east column       657.072 to 667.872    2.160 to 306.720      result port register, core status word,
                                                              body output registers
================  ====================  ====================  ==============================================

The body bus registers are placed by the flow before global placement and
fixed there, in the north part of each column (10.8 um wide, from 43.2 um
below the top edge of the north tree row to the core edge) beside the body
pins, on every other row with every other slot of a row left free, and the
header registers likewise in their band. Packed into every row, the body
registers took only the first 36 um of the column's 95, and a global route
of the fourteenth pass's clock tree database overflowed beside them (25
boxes); with every other row it had none, and the clock tree stage's total
setup slack went from -2,807.0 to -124.1 ps. The first stage is in the west
column and the second in the east column, so the whole west-to-east
crossing is the register-to-register path, in the north region, and the
port paths stay short.

The update engine's registers, apart from the counter snapshot, are set the
same way, in the east half of the west column just north of the crossbar
band. The header valid register there decides in the same cycle whether a
command may go to a slot or a profile, and the engine decodes the enables
of its command and merge registers from its handshake, so all of them must
stay beside it and beside the profile gates. Left to the placer in the
thirteenth pass, the engine went beside the merge, its decode crossed the
die twice, and the clock tree stage read -416 ps of setup on the command
acknowledge and -421 ps on the profile gates' enable. In a fourteenth pass
trial with only the handshake registers set, the placer drew the command
registers' muxes beside the AHB slave and the merge instead, and paths
crossed the die up to four times (-341 ps at placement). With every engine
register set, the clock tree stage read -340 ps on the merge's done flag,
which leaves the merge 440 ps after its clock pin and crossed the die in
one cycle, so the done flag now passes a register of the top on its way, as
the merge command does. The AHB command words (a crossing bounded at 1 ns),
the done flag and the merge command bus then take one long crossing a cycle
each.

The AHB slave's registers are set in the north region, in the top 10.8 um
of rows from 21.6 to 216.0 um east of the clock channel's centre line,
along the AHB pins, on every other row. Left free once the update engine
was set (a fourteenth pass trial), the slave's read mux and address decode
were split between the west column and the merge, and the read data missed
setup by 225 ps at placement. Packed into the first 65 um of the pins'
span, they gave the worst congestion of the north region at global route.

The merge command port registers and the merge done register are set along
the merge's north edge, beside the pins they serve (the command port inputs
over 2 to 48% of the edge, the done flag over 60 to 95%). Left free in a
fourteenth pass trial, they followed the update engine into the west
column, and the done flag missed setup by 206 ps at global route.

The merge owns M1 to M6, so no top route crosses it from west to east. The
abstracts of the partitions block their own layers over the whole outline
(M1 to M5 for a tree, M1 to M6 for the merge), so top routes cross a tree
on M6 and M7 only and the merge on M7 only.

The west edge carries 912 inputs (384 header bits, ``hdr_valid``, 528 body
bits) in about 300 um, so its pins are spread over two horizontal layers, M4
and M6. The header pins face the crossbar band and the body pins take the
west edge north of it.

=======================================  =====  =========================
Pins                                     Edge   Span (um)
=======================================  =====  =========================
``hdr_valid``, ``hdr_vec``               west   97.20 to 159.84, M4, M6
``body_in``                              west   164.16 to 304.88, M4, M6
``res_valid``, ``res_data``              east   77.2 to 179.84, M4, M6
``body_out``                             east   164.16 to 304.88, M4, M6
``clk``, ``rst_n``                       north  283.2 to 289.2
``ahb_*``, ``hclk``, ``hresetn``         north  306.2 to 507.0
``scan_en``, ``scan_in``, ``scan_out``   south  266.2 to 306.2
=======================================  =====  =========================

``clk`` and ``rst_n`` are placed over the clock channel, where the clock
trunk runs down to the middle channel and the tree clock pins.

Top power grid
~~~~~~~~~~~~~~

=====  ==========================  ========  ===================================
Layer  Width, pitch (um)           Dir.      Extent
=====  ==========================  ========  ===================================
M1     0.018 at 0.54 (follow-pin)  horiz.    the top's rows
M2     0.018 at 0.54 (follow-pin)  horiz.    the top's rows
M5     0.12 at 2.7                 vert.     the top's rows, never a partition
M6     0.288 at 5.4                horiz.    the top's rows and the trees
M7     0.544 at 10.8               vert.     everywhere, supply pins
=====  ==========================  ========  ===================================

The grid stops at the obstructions of each abstract, so M5 runs over no
partition and M6 runs over no merge. A macro grid for each partition has
connections only: the tree M5 pins drop from the M6 straps, and the merge
M6 pins from the M7 straps. The M6 to M7 cuts are spaced at 0.078 um,
because the default via array breaks the V6 spacing rule. The macro grids
keep the core grid 0.54 um (half a row) off each partition in y. With one
row (1.08 um), the rail on the outer edge of the first row beside a
partition was cut away with the grid, and the VSS rails of the rows along
the north tree row reached the grid only through M1 (84.9% of drop in the
fourth pass's sign-off, 73.4% in the flow's analysis at placement).

The straps are sized from the top's own current, which the flow's analysis
puts at 25.5 mW, or 40.5 mA at 0.63 V, at placement. Most of it is drawn in
the key crossbar band, where the rows end against the tree's keep-out. With
the M5 straps at the partitions' pitch of 5.4 um, the worst VDD drop there
was 8.3 mV (1.32% against the top's share of 1.5%). Halving the pitch to
2.7 um, which takes 9% of the M5 tracks, brought it to 7.0 mV (1.11%) and
VSS to 3.9 mV (0.62%). These are the flow's figures at placement
(default activity), and the sign-off analysis, which runs the workload,
reads higher, so the margin is kept.

Placed at the slow corner with ideal clocks, the top has these figures (see
the run record "plaster_acl: first placement"):

===========================  ===========================================
Figure                       plaster_acl
===========================  ===========================================
Cells of its own (no taps)   26186
Logic cells                  12585
Flops                        2805 (2779 scan, 26 synchroniser stages)
Buffers and inverters        10771
Clock gates                  5
Cell area                    3437.5 um2
SLVT share of cells          14.6%
WNS                          -0.8 ps
TNS                          -0.8 ps
===========================  ===========================================

Scan
----

The flow replaces every ``DFFHQNx1`` to ``x3`` by ``SDFHx1`` to ``x3`` of
the same threshold voltage before placement. SDFH has only QN, as DFFHQN has,
so the functional path is unchanged and every chain stage inverts. SE of
every scan flop is on ``scan_en``. Flops of ``u_sync_*`` instances, and those
named in ``SCAN_EXCLUDE``, stay plain and off the chains. The top names the
``acl_reset_sync`` instances (``u_reset_sync_*``) there, because a flat
netlist keeps no module names.

After the first global placement the flops of each clock are ordered along a
serpentine of 20 um wide upright strips, starting at the south-west corner,
and cut into as many chains of equal length as ``SCAN_CHAINS`` lists for that
clock. Both partitions have two chains on ``clk``:

=========  ==================  ==================
Block      Chain 0 (flops)     Chain 1 (flops)
=========  ==================  ==================
acl_tree   643                 644
acl_merge  496                 497
=========  ==================  ==================

The top stitches its own flops into chains 10 and 11 on ``clk`` (1223 and
1224 flops) and chain 12 on ``hclk`` (332 flops). Chains 0 to 9 run from
each ``scan_in`` port straight to the partition that owns them and back to
``scan_out``.

Spare cells
-----------

``flow/lib/spares.tcl`` adds the spare cells after detailed placement, into
sites that placement left free, so no placed cell moves. Clusters stand on a
grid whose pitch is refined until every standard cell has a spare gate and a
spare flop within 30 um and the clusters reach ``SPARE_AREA_PERCENT`` of the
placed cell area. The share is set to 2.8% because the clock tree and hold
repair add about a quarter to the cell area afterwards, and the reach rather
than the area decides the count on every level (about 4% as placed). Each
cluster holds:

=============  =====  ===================================================
Masters        Each   Use in a metal-only revision
=============  =====  ===================================================
``MAJx2``      1      a hit masked by its class (deny override)
``NOR3x1``     1      the inverted OR of the class bits, with ``OR2x2``
logic gates    1      ``INVx2``, ``NAND2x1``, ``NOR2x1``, ``AND2x2``,
                      ``OR2x2``, ``AO21x1``, ``AOI21x1``, ``OAI21x1`` for
                      general logic and a sticky flag's set and clear terms
``BUFx2``      1      a long wire
``SDFHx1``     1      a new register bit, on a scan chain
``TIELOx1``    1      holds the cluster's first inputs low
=============  =====  ===================================================

Within a cluster the gates are chained. Each gate's output drives the first
input of the next gate, the last gate drives the spare flop's D, and every
other input is on the tie. Every spare pin therefore has a routed wire and a
via up to M2 in A0, and a metal-only revision reconnects it above M1. A pin
that is first reached in the revision would get a new via, and the via's M1
enclosure is a change to the frozen M1: the merge's first B1 trial drew 20
of them, one on each spare output. The chain holds constants only, so no
spare switches. A revision that takes a gate out of a chain connects the
gate before it to the gate after it (``unchain_spare`` in
``eco/b1_lib.tcl``). While the revision's nets are routed, V1 blockages
cover every touched pin except where A0 had its via, because the router
otherwise moved 43 of them to other access points. A spare whose inputs have
their A0 vias less than 72 nm apart on one M2 track is not used, and the ECO
refuses to write a database whose M1 differs from A0's.

All are RVT. The gates and ties are dont_touch, so that timing repair leaves
them. A spare flop is clocked from the free-running clock of the functional
flop nearest to it, in one of two ways set by ``SPARE_CLOCK``. In the merge
it goes on the port net like any functional flop, so the clock tree builder
takes it as an ordinary sink. In the tree engine, where as an ordinary sink
it pulled a 96 fF level-1 wire into the register tree, and at the top, where
as sinks of the register taps the spare flops left 193 clock pins over the
slew limit, it is hung on the leaf of the nearest free-running functional
flop once the tree is built (``flow/lib/hang_spare_clock.tcl``). A spare
flop more than ``SPARE_CLOCK_STEP`` (40 um) from that flop reaches it
through a chain of BUFx4f clock buffers, one every 40 um along an L-shaped
path, since a bare stub of 105.5 um gave its clock pin a slew of 448 ps
against 60 ps. With the match registers in their channels the longest such
distance in the tree is 73.8 um and 30 buffers are used. At the top many
clusters serve repeaters in the north region and the channels, far from
any register, so its 98 spare flops lie 76.7 um from a leaf flop on average
and 240.7 um at most, and take 206 buffers. A metal-only revision can use a
spare flop without a new clock cell. A spare flop is
spliced into the scan chain just ahead of the nearest scan flop on the
free-running net of its clock. A cluster of its own,
with four more majority gates and inverters, sits beside the logic that feeds
the compare stage's result registers (``SPARE_BESIDE``: the tree result
registers in the tree engine, the winner registers in the merge) and beside
the core status word at the top. The merge's compare cluster also holds a
NAND4xp75 (``SPARE_BESIDE_EXTRA``), which gives the deny override's
any-class term from the four inverted class registers in one gate. It is
the only xp master among the spares, since no NAND4 of full drive exists,
and it drives one majority gate beside it. ``scripts/check_spares.tcl`` (``make
check-spares-BLOCK``) measures the share, the reach, the ties, the clocks and
the chains, and the beside cluster.

Tree engine repair and hold margins
-----------------------------------

The tree engine is repaired for slew, load, setup and hold on its global
routes, because its detours round the memories are not in the placement
estimate: its stage-8 bus read -943.6 ps on the global routes of a block
that had met timing at the clock tree stage. Hold is repaired there to 6 ps
only, the margin that flat timing needs, since the stage legalises the
whole block after every hold buffer.

The leaf memories' clocks come from gates in the channels, at the end of
long branches from the centre. On the global routes they arrive 54 to 67 ps
later at the fast corner than the placement estimate says. The clock tree
stage therefore repairs hold at the leaf memory clock pins with 50 ps more
uncertainty (``MEMORY_HOLD_MARGIN``), so that with the stage's own 15 ps
margin the memory inputs keep 65 ps, more than the largest shift seen. The
node memories are left out: the level-2 memory's address comes straight
from the level-1 step, and padding it would cost the step's setup. The
margin is the flow's only, and sign-off times the memories with the clock's
8 ps.

Detailed routing and its mend
-----------------------------

The tree engine's router stops after 24 iterations
(``DETAILED_ROUTE_END_ITERATION``). In the sixth pass it reached 15
violations at iteration 23 and kept them for four more iterations of 2 to 5
minutes each, at the level-2 memory's pin corner and in the north band
beside it. Every level's route is followed by a mend step
(``flow/lib/route_mend.tcl``), which reads the router's violation report,
removes the wires of every net that a violation names and runs the router
again from the routed database, with the global-route guides of every net,
so that each net stays free to move. It runs at most two rounds and fails
when a violation is left. The step does nothing on a clean route.

Top clock of the partitions
---------------------------

A tree engine's inputs are captured about 357 ps after its clock pin at SS
(the ``min_clock_tree_path`` arc of ``clk`` in its slow Liberty view), and
its lookup pins ask for 375 to 392 ps of hold. The clock tree stage once
balanced the tree pins with the top's registers, so the lookup bus needed
about 330 ps of delay on every bit. At global route on the views of the
tree's trial ``t19`` the hold repair put five HB4xp67 cells (604 ps at SS)
on ``lookup_data[48]``, and the bus then missed setup by 128.5 ps at
``u_tree2``.

The tree taps (``trees_west``, ``trees_east``) are therefore clocked early
by the tree's own insertion, which ``clock_taps.tcl`` reads from the view.
Pads can only delay a tap, so the taps stay as built, 272 ps at SS against
557 ps at the register taps. The clock ECO on the routed top uses the same
offsets. The lookup bus, the tree resets and the scan links into the trees
then need far less hold delay, and the tree results and scan outputs gain
the same time for setup. The scan inputs into the north trees lose it,
since their budget counts from the top's registers.

Top repair after global routing
-------------------------------

The partitions' Liberty views set no slew limit on their pins, so design
repair took a long net into a tree as met whatever its slew at the tree's
pin. At global route a BUFx3 drove 68.6 fF of the lookup bus to ``u_tree2``
with 1.4 ns of slew there. The global route stage holds every pin to the
kit's 320 ps (``set_max_transition`` in ``global_route.tcl``, for the flow
only). After the stage's own repair, ``global_route_repair.tcl`` repairs
slew and capacitance again, since the hold buffers of the stage's timing
repair go on long nets after its design repair, and then repairs setup and
hold once more.

An incremental route that ends with overflow keeps no routes, and the
parasitics estimate that follows then stops the stage (EST-0005). It did so
on one track of overflow in the crossbar band. ``global_route.tcl`` routes
the whole top again in that case, with congestion allowed, as the first
route is.

Top clock balance on the routed wires
-------------------------------------

The clock tree stage balances the top's register taps and partition pins by
pad buffers ahead of each trunk tap, on the placement estimate. The routed
wires differ from it by up to 113 ps a tap: in the sixth pass the east
column's registers were clocked 101 ps before the west column's, although
the estimate and the global routes had them equal. The top therefore takes
a clock ECO on its routed database (``flow/plaster_acl/clock_eco.tcl``).
It swaps clock buffers to another threshold voltage, which keeps every
footprint and pin shape, so no wire is routed again. An earlier form took
pad buffers out of the chains and routed the changed nets, and on the tenth
pass's top the router held at 55 violations for passes of ten minutes each.

The ECO measures what the port register check measures: the clock arrival
of each header, body and result register against the mean arrival of every
``clk`` register, at the slow corner on the extracted wires. That mean
includes the key profile registers, which are clocked about 250 ps late
(below), so it lies about 35 ps after the column taps once these are
balanced. The ECO moves, in turn, the east tap's chain and tree levels
later, the profile gates' pads and gated tree earlier, and single leaf
buffers of the port registers furthest from the mean. It keeps a move only
if it brings the port registers nearer the mean (by the worst register, or
by the sum of the distances beyond 40 ps) and leaves the worst setup slack
and the total hold slack no worse by more than a picosecond. On a copy of
the tenth pass's routed top it took the worst port register from 94.8 to
43.4 ps off the mean (671 to 0 registers over 50 ps) with 126 swaps.

The key profile gates in the west column are clocked later than their tap.
Their enable, the update engine's profile write, comes from the north
region 380 um away, and a clock gate's own clock runs about 90 ps ahead of
the registers behind it. The clock tree stage puts pad buffers ahead of
each gate's clock pin, by half the difference between the gates' setup
slack and the worst slack from the profile registers, which move with the
gate. In the seventh pass this was 16 pads a gate, and the global route
then gave the gates +3.5 to +12.6 ps and the profile registers +3.6 ps,
against -150.9 and +253.4 ps without them.

The clock tree stage reads the SDC again only after the gate pads, so that
the port delays count from the mean arrival with the profile registers
where they end up. Read before them in the thirteenth pass (22 pads a
gate), the reference register's early arrival stood 95 ps before the mean
at FF, and hold repair put in 3,013 delay cells against 2,030 on the same
placement with the SDC read after the pads. About two delay cells still
stand on each header and body input, because the input delay counts from
the reference register's early arrival and the hold check from the input
register's late arrival, with the 5% derates on some 360 ps of clock
insertion and no reconvergence credit for a reference pin. They crowd the
west edge, where the thirteenth pass's top overflowed at global route. A
register tap that no register is nearest to takes the one nearest to it,
since the north taps lost their last registers once the update engine and
the AHB slave were set.

Timing ECO of the tree engine and the top
-----------------------------------------

The timing ECO of the tree engine and of the top (``ECO_SWAP_ONLY``) swaps
threshold voltages only, since any new cell or wire sent the router through
the whole block again. It chooses the swaps with ``repair_timing`` inside an open
incremental global route, keeping every footprint and pin, and then makes
them on a second copy of the routed database, which no router watches:
closing the route would remove the wires of every net on a swapped cell.
In the seventh pass 478 swaps took the tree's setup from -98.4 to -64.8
ps at SS and kept hold met at every corner. The drivers of nets over the
slew limit are then swapped to a faster threshold voltage, up to three
rounds. On a copy of the tenth pass's routed top the ECO took setup from
-79.0 to -43.0 ps and the total from -4,679.6 to -43.0 ps, and left 80 of
108 slow drivers over the limit.

Placement results
-----------------

Figures after detailed placement at the slow corner (SS), with ideal clocks,
the OCV derates and the setup uncertainty of 30 ps:

===========================  ==========  =========
Figure                       acl_tree    acl_merge
===========================  ==========  =========
Cells (no taps)              10304       3798
Logic cells                  6257        940
Flops (all scan)             1287        993
Buffers and inverters        2749        1597
Clock gates                  9           8
Cell area                    1362.0 um2  578.2 um2
Utilization                  52.4%       46.5%
SLVT share of cells          14.1%       11.8%
WNS                          +4.9 ps     +11.2 ps
TNS                          0           0
Slack of the reserved paths  +86.7 ps    +134.9 ps
===========================  ==========  =========

The reserved paths are bounded at 800 ps (see "Plaster-ACL timing
constraints", section Reserves), so their slack against the clock is 200 ps
more than shown.

Running the flow
----------------

The flow runs the ORFS stages from the repository's root, with the settings
of ``flow/BLOCK/config.mk`` arranged by stage and the block's own floorplan
and power grid scripts. Output goes to ``build/flow`` under the variant name
(``VARIANT``, default ``base``). Every OpenROAD run uses a fixed number of
threads (``THREADS``, default four), so that a rerun gives the same
database. The top was run with ``THREADS=8``.

The top reads the partitions as abstracts from the same ``build/flow``, so
you must build them first with ``make abstracts``. Each partition goes through
clock tree synthesis, and its LEF and Liberty views are written from that
database (``ABSTRACT_SOURCE = 4_cts``), so the top can start before the
partitions are routed. The views are written one corner per session, from
the SDC without its port drivers, because ``write_timing_model`` would count
the driver of the clock port into every arc. The LEF blocks every layer that
the partition routes over its whole outline.

=========================  ===================================================
Target                     Action
=========================  ===================================================
``synth-BLOCK``            Yosys at the slow corner, when the RTL or SDC changed
``floorplan-BLOCK``        always reruns the floorplan stage
``place-BLOCK``            always reruns the placement stage
``check-BLOCK``            constraints, macros and supplies, then floorplan and
                           scan targets
``report-BLOCK``           slack, worst paths, cell counts and the Vt mix
``image-BLOCK``            picture of the placed block in ``runs/``
``cts-PARTITION``          clock tree and its repair at both corners
``abstract-PARTITION``     LEF and slow and fast Liberty of the partition
``abstracts``              abstracts of both partitions (``VIEW_STAGE=6_final``
                           writes them from the routed partitions)
``views``                  hand-off views of every level and revision, as
                           described in "Plaster-ACL integration"
``report-spares-BLOCK``    spare cells used and left on the routed database
``final-BLOCK``            routing, mend, fill, final report and GDS
``route-BLOCK``            routing, mend and fill only
``finish-routed-BLOCK``    final report and GDS of a routed level, on the
                           partition views as they stand
``grt-BLOCK``              global routing only
``complete-BLOCK``         detailed routing, mend, fill, final report and GDS of a
                           globally routed level, on the views as they stand
``droute-BLOCK``           detailed routing, mend and fill of a globally routed
                           level
``mend-BLOCK``             the mend step alone, on a routed database
``clock-eco-plaster_acl``  the top's port registers balanced on its
                           extracted wires by clock buffer swaps, then the
                           final report and GDS again
``eco-BLOCK``              timing repair on the routed database, on its
                           extracted wires, then the final report and GDS
                           again; stopped after ``ECO_TIMEOUT`` (30 minutes)
``check-spares-BLOCK``     spare share, reach, ties, clocks and chains
``check-b1-BLOCK``         the B1 hooks on the routed database
``signoff``                every level from an empty work folder to GDS, the
                           sign-off command at every level, then the own
                           checks. The partitions take the timing ECO. The
                           top is built once the partitions' routed views
                           are written (``TOP_THREADS``, 9 threads for its
                           detailed route), and takes the clock ECO and
                           the timing ECO. ``RESUME=1``
                           continues a stopped run in the same work folder:
                           steps that finished keep their status, and the
                           rest run.
``ci-place``               the tree from floorplan to its checks and report
``test-checks``            the checks must fail on a broken copy of their input
=========================  ===================================================

The floorplan and placement targets always rerun their stage, because the
block's hook scripts are no prerequisites of the ORFS stages. Each stage
saves its database, so you can restart from the stage that changed. To try
other settings beside the committed ones, give them a variant of their own,
for example ``make place-acl_tree VARIANT=area EXTRA="ABC_AREA=1"``.
