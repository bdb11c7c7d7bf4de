Plaster-ACL interface
=====================

Plaster-ACL classifies one packet header per cycle of ``clk``. You present a
384-bit header vector on the west edge, and a fixed 17 cycles later the block
returns a 144-bit result on the east edge: the action of the best matching
rule, its priority, the tree that held it and two flags. Every lookup also
counts the packet and its length in one of 512 counters. The rule tables are
written, and the counters read, through an AHB-Lite slave on the north edge,
which runs on its own clock ``hclk``. A 528-bit packet-body bus passes west to
east through exactly two register stages, beside the lookup path.

This document gives every port, format, register and ordering rule that you
need to drive and check the block. Sizes are for ``RULES_PER_LEAF`` = 4, the
value built. The sections before "Revision B1" specify revision A0. Revision
B1 is a metal-only change of A0 and differs from it only as that section
states.

Clocks
------

=========  ===========  =====================================================
Clock      Period       Logic
=========  ===========  =====================================================
``clk``    1.0 ns       lookup path, update engine, status word, counters
``hclk``   2.5 ns       AHB-Lite slave and its register file
=========  ===========  =====================================================

The two clocks are asynchronous to each other. Both must run whenever either
reset is asserted or released, because each reset sequence is a handshake
between the two domains. ``clk`` must also run whenever the AHB slave is
accessed. In scan shift mode both clocks run at 100 MHz.

Top-level ports
---------------

All ports are sampled or launched on the rising edge of the clock named.

=====================  =====  =======  ==========================================
Port                   Dir    Clock    Function
=====================  =====  =======  ==========================================
``clk``                in              core clock
``rst_n``              in     async    core reset, active low
``hclk``               in              AHB clock
``hresetn``            in     async    AHB reset, active low
``hdr_valid``          in     clk      a header is present on ``hdr_vec``
``hdr_vec[383:0]``     in     clk      header vector
``res_valid``          out    clk      a result is present on ``res_data``
``res_data[143:0]``    out    clk      result
``body_in[527:0]``     in     clk      packet body from the parser, bit 527 valid
``body_out[527:0]``    out    clk      ``body_in`` two cycles later
``ahb_hsel``           in     hclk     AHB-Lite slave select
``ahb_haddr[31:0]``    in     hclk     address, bits [7:0] decoded
``ahb_htrans[1:0]``    in     hclk     transfer type
``ahb_hwrite``         in     hclk     write
``ahb_hsize[2:0]``     in     hclk     transfer size, only 2 (word) is supported
``ahb_hburst[2:0]``    in     hclk     ignored, bursts are taken beat by beat
``ahb_hprot[3:0]``     in     hclk     ignored
``ahb_hwdata[31:0]``   in     hclk     write data
``ahb_hready``         in     hclk     previous transfer complete on the bus
``ahb_hreadyout``      out    hclk     this slave's ready
``ahb_hresp``          out    hclk     0 OKAY, 1 ERROR
``ahb_hrdata[31:0]``   out    hclk     read data
``scan_en``            in              scan shift enable, 0 in functional mode
``scan_in[12:0]``      in              scan chain inputs
``scan_out[12:0]``     out             scan chain outputs
=====================  =====  =======  ==========================================

The block has no back-pressure on the header port: a header with
``hdr_valid`` high is taken on every cycle in which the core is out of reset.
``res_valid`` is high for exactly one cycle per header taken.

Scan chains 0 to 7 run through the tree engines (tree *t* owns chains 2\ *t*
and 2\ *t*\ +1), chains 8 and 9 through the merge partition, chains 10 and 11
through the top's ``clk`` registers and chain 12 through its ``hclk``
registers. In functional mode ``scan_en`` must be 0 and ``scan_out`` carries
no information.

Lookup path
-----------

Header vector
~~~~~~~~~~~~~

Header byte *b* (0 to 47) is ``hdr_vec[8b+7:8b]``. Two fields are fixed:

=================  ==========================================================
Bits               Field
=================  ==========================================================
``[15:0]``         packet length in bytes, added to the byte counter
``[17:16]``        key profile number, 0 to 3
=================  ==========================================================

Key
~~~

A key crossbar builds the 144-bit key from 18 header bytes. Key byte *j*
(``key[8j+7:8j]``, *j* = 0 to 17) is header byte ``select[j]`` of the profile
that the header names. A profile is 18 six-bit selects, where ``select[j]`` is
bits ``[6j+5:6j]`` of the profile word. A select of 48 or more gives a key
byte of zero. Every profile resets to all zeros, so that each key byte is
header byte 0 until software writes the profiles.

The rules see the key as five fields:

================  ===========  ===========================================
Field             Key bits     Compared as
================  ===========  ===========================================
source address    [143:112]    prefix
destination addr  [111:80]     prefix
source port       [79:64]      range
destination port  [63:48]      range
other             [47:0]       value and mask
================  ===========  ===========================================

Trees
~~~~~

The rules are held in four decision trees, searched at the same time. Each
tree has a root node in registers, a level-1 node memory (128 words), a
level-2 node memory (256 words) and a leaf memory of 256 rows, each row
holding ``RULES_PER_LEAF`` rules, one per slot. A lookup always takes three
node steps: root, level 1, level 2. The last step gives the leaf row. The
tree scheme is the bit-selecting decision tree of "KickTree: A Recursive
Algorithmic Scheme for Packet Classification with Bounded Worst-Case
Performance", sections 3.2 and 3.3: a node selects up to four key bits, and rules that wildcard a
selected bit are placed in another tree, so that no rule is stored twice.

Node word (64 bits):

==========  =================  ==============================================
Bits        Field              Meaning
==========  =================  ==============================================
[7:0]       ``position0``      key bit position of index bit 0
[15:8]      ``position1``      key bit position of index bit 1
[23:16]     ``position2``      key bit position of index bit 2
[31:24]     ``position3``      key bit position of index bit 3
[34:32]     ``count``          number of index bits used, 0 to 4 (5 to 7 act as 4)
[50:35]     ``child_mask``     one bit per index value, 1 where a child exists
[58:51]     ``child_base``     address of the first child
[63:59]     spare              written as zero, ignored
==========  =================  ==============================================

A node step works as follows. Index bit *i* is ``key[position_i]`` for *i*
below ``count`` and 0 otherwise. A position of 144 or more reads as 0. If
``child_mask[index]`` is 0, the walk ends and the tree reports no match. If
it is 1, the child address is ``child_base`` plus the number of ones in
``child_mask`` below bit ``index``, modulo 256. The root's child is a level-1
address (only its low 7 bits are used), a level-1 node's child is a level-2
address and a level-2 node's child is a leaf row.

The root node resets to all zeros, so a tree that software has not written
never matches.

Rule (256 bits, held as two 128-bit halves in one slot of a leaf row):

=============  ===========================  ========================================
Bits           Field                        Meaning
=============  ===========================  ========================================
[255]          ``valid``                    the slot holds a rule
[254]          ``class``                    1 for a deny rule (used by the B1 revision)
[253:244]      ``priority``                 higher wins
[243:236]      ``action_index``             action memory address
[235:204]      ``source_address``
[203:198]      ``source_length``            prefix length 0 to 32 (larger acts as 32)
[197:166]      ``destination_address``
[165:160]      ``destination_length``
[159:144]      ``source_port_low``
[143:128]      ``source_port_high``
[127:112]      ``destination_port_low``
[111:96]       ``destination_port_high``
[95:48]        ``other_value``
[47:0]         ``other_mask``               1 where the bit is compared
=============  ===========================  ========================================

A rule matches a key when it is valid and all of these hold: the top
``source_length`` bits of the key's source address equal those of
``source_address`` (a length of 0 matches any address), the same for the
destination, ``source_port_low`` <= source port <= ``source_port_high``, the
same for the destination port, and ``(key_other ^ other_value) & other_mask``
is zero.

Within a tree, the result is the matching rule of the leaf row with the
highest priority, and of equal priorities the one in the lower slot. A walk
that ended early, or a row with no matching rule, is a miss of that tree.

Merge and action
~~~~~~~~~~~~~~~~

Across the four trees, the winner is the tree result with the highest
priority, and of equal priorities the one from the lower tree number. A
lookup that no tree matches is a miss: it uses the action at the address in
the ``DEFAULT_ACTION`` setting (reset 0) and reports hit 0, class 0,
priority 0 and tree 0. In this revision the class bit does not change which
rule wins. It is carried as the winner's class, and it is 0 whenever the
rule did not match.

An action is a 128-bit word, 256 of which are held in the action memory.
Bits [8:0] of the action word name the counter that the lookup updates. All
128 bits are returned in the result.

Result
~~~~~~

==============  ===========================================================
Bits            Field
==============  ===========================================================
[127:0]         action word of the winner, or of the default action
[137:128]       priority of the winning rule, 0 on a miss
[139:138]       tree number of the winning rule, 0 on a miss
[140]           class bit of the winning rule, 0 on a miss
[141]           hit, 1 when some tree matched
[143:142]       zero
==============  ===========================================================

Latency
~~~~~~~

The latency is exactly 17 clock edges: a header taken at rising edge *n*
of ``clk`` gives its result on ``res_valid`` and ``res_data`` just after
rising edge *n* + 16, and they hold for that one cycle. Results leave in the
order the headers arrived.

Counters
~~~~~~~~

There are 512 counters of 64 bits. Bits [63:36] count packets and bits
[35:0] count bytes. Every lookup, hit or miss, adds 1 to the packet count and
the header's packet length to the byte count of the counter that its action
word names, each modulo its width. Counters are not reset; software clears
them after power-up. Lookups that update one counter in any spacing,
including back to back, are all counted.

Packet body bus
---------------

``body_out`` is ``body_in`` delayed by exactly two rising edges of ``clk``.
Only the valid bit, 527, is reset. The core reset clears the valid bit of
both stages: ``body_in[527]`` is dropped while the core is in reset and
passed again from the first edge at which the header port takes headers.
The other bits are passed unchanged at all times. The body bus is
independent of the lookup path.

Register interface
------------------

The slave decodes ``ahb_haddr[7:0]`` and ignores the upper bits. Every
register is 32 bits wide.

========  ===================  ====  ==========================================
Offset    Name                 Type  Function
========  ===================  ====  ==========================================
0x00      ``ID``               RO    0x41434C04 (``ACL`` and rules per leaf)
0x04      ``STATUS``           see   status bits, below
0x08      ``COMMAND``          RW    writing posts a table command
0x0C      ``COUNTER_REQUEST``  RW    writing starts a counter snapshot
0x10      ``DATA0``            RW    command data [31:0]
0x14      ``DATA1``            RW    command data [63:32]
0x18      ``DATA2``            RW    command data [95:64]
0x1C      ``DATA3``            RW    command data [127:96]
0x20      ``COUNTER_LOW``      RO    snapshot [31:0]
0x24      ``COUNTER_HIGH``     RO    snapshot [63:32]
others                         --    read 0, writes ignored, OKAY while
                                     ``CORE_READY`` is 1
========  ===================  ====  ==========================================

``COMMAND``, ``COUNTER_REQUEST`` and ``DATA0`` to ``DATA3`` read back the
value last written, and reset to 0 on ``hresetn`` only.

STATUS
~~~~~~

========  =================  =====  ===========================================
Bit       Name               Type   Meaning
========  =================  =====  ===========================================
0         ``LOOKUP``         W1C    a result has been delivered
1         ``HIT``            W1C    a result with hit 1 has been delivered
2         reserved           W1C    reads 0 in this revision
7:3       reserved           W1C    read 0
8         ``BUSY``           RO     a command is posted and not yet carried out
9         ``COUNTER_DONE``   RO     the counter snapshot is ready
10        ``CORE_READY``     RO     the core is out of reset and accepts transfers
31:11     reserved           RO     read 0
========  =================  =====  ===========================================

Bits 7:0 form the core status word, which is kept in the ``clk`` domain and
copied to the ``hclk`` domain continuously. A bit that is set in the core is
seen in ``STATUS`` within 16 ``hclk`` cycles. Writing ``STATUS`` with a 1 in
any of bits 7:0 clears those bits in the core. If a result sets a bit in the
same ``clk`` cycle as the clear, the bit stays set, so no event is lost. A
read or a write of ``STATUS`` that follows a clear waits, with
``ahb_hreadyout`` low, until that clear is visible in the copy, which takes
at most 16 ``hclk`` cycles. The read then returns the cleared value, unless a
later result has set the bit again.

Table commands
~~~~~~~~~~~~~~

You write a table entry by writing its data to ``DATA0`` to ``DATA3`` and
then writing ``COMMAND``:

=========  ==========  ======================================================
Bits       Field       Meaning
=========  ==========  ======================================================
[3:0]      kind        what is written, below
[5:4]      tree        tree number, kinds 0 to 4
[10:8]     slot        leaf slot, kind 4
[24:16]    address     entry address, upper bits ignored where narrower
=========  ==========  ======================================================

====  ==================  ===========  =========================================
Kind  Name                Address      Data
====  ==================  ===========  =========================================
0     ``ROOT``            --           [63:0] node word of the tree's root
1     ``LEVEL1``          [6:0]        [63:0] level-1 node word
2     ``LEVEL2``          [7:0]        [63:0] level-2 node word
3     ``RULE_LOW``        --           [127:0] rule bits [127:0], into the
                                       tree's staging register
4     ``RULE_HIGH``       [7:0] row    [127:0] rule bits [255:128]; writes the
                                       whole rule, with the staged low half,
                                       into the slot
5     ``PROFILE``         [1:0]        [107:0] key profile
6     ``ACTION``          [7:0]        [127:0] action word
7     ``COUNTER_WRITE``   [8:0]        [63:0] new counter value (0 clears it)
8     ``DEFAULT_ACTION``  --           [7:0] action address used on a miss
====  ==================  ===========  =========================================

A ``COMMAND`` write sets ``BUSY``. ``BUSY`` clears once the command has been
carried out, and every header taken after that sees the new entry. A rule is
written with a ``RULE_LOW`` command followed by a ``RULE_HIGH`` command for
the same tree. Both halves reach the leaf memories in the same cycle, so a
lookup sees either the old rule or the new one, never a mix. A ``RULE_HIGH``
with a slot of ``RULES_PER_LEAF`` or more is carried out and changes
nothing. Software must write children before the node that points to them,
so that a walk never meets a half-built subtree.

Commands are carried out in idle slots, that is cycles in which no header
is taken, so lookups never wait for a command. A command takes effect at
the position of its slot in the stream: headers taken before that slot see
the old entry, and headers taken after it see the new one. With a header on
every cycle no slot is idle and a command waits, with ``BUSY`` set, until
one is. At 400 Gb/s with minimum-size packets at least 40% of the slots are
idle.

A counter write takes effect at its slot in the same way: the counts of
lookups taken before the slot are replaced by the written value, and
lookups taken after it count on top of it.

The slot of an ``ACTION``, ``COUNTER_WRITE`` or ``DEFAULT_ACTION`` command is
the first idle slot to reach the stage of its memory once the command has
crossed into the ``clk`` domain. It can therefore lie up to 5 ``clk`` cycles
before the first rising edge of ``clk`` after the address phase of the
``COMMAND`` write that posts it.

Counter snapshot
~~~~~~~~~~~~~~~~

To read counter *c*, write *c* to ``COUNTER_REQUEST[8:0]``. This clears
``COUNTER_DONE``. The snapshot is taken at the position of an idle slot and
includes every lookup taken before that slot. When ``COUNTER_DONE`` reads
1, ``COUNTER_LOW`` and ``COUNTER_HIGH`` hold the 64-bit value. They keep it
until the next request.

The snapshot's slot is found as a merge command's is, so it can lie up to 5
``clk`` cycles before the first rising edge of ``clk`` after the address
phase of the ``COUNTER_REQUEST`` write. Lookups taken in those cycles are
then left out of the snapshot.

Responses
~~~~~~~~~

A transfer normally completes with no wait state and the OKAY response. A
write to ``COMMAND`` that is accepted takes one wait state, because its kind
is checked when the write data arrive. A ``COMMAND`` write refused because
``BUSY`` is 1 or ``CORE_READY`` is 0 gets the ERROR with no wait state, and
one with a kind of 9 or more gets it after the wait state.
These transfers get the two-cycle ERROR response and change nothing:

- a transfer with ``ahb_hsize`` other than 2 to any byte of the registers
  at 0x00 to 0x24 (offsets 0x00 to 0x27);
- a write to ``COMMAND`` or ``DATA0`` to ``DATA3`` while ``BUSY`` is 1;
- a write to ``COUNTER_REQUEST`` while a snapshot is in progress
  (requested and ``COUNTER_DONE`` still 0);
- a write to ``COMMAND`` with a kind of 9 or more;
- while ``CORE_READY`` is 0, every transfer, to an unmapped offset too,
  except reads of ``ID`` and ``STATUS``.

Reads and writes of ``STATUS`` that follow a clear wait as described above.

Conflicts and ordering
~~~~~~~~~~~~~~~~~~~~~~

=================================================  ============================
Case                                               Outcome
=================================================  ============================
Lookup and command on one memory entry             the command takes effect
                                                   at its slot; earlier headers
                                                   see old data, later ones new
Rule rewritten under traffic                       each lookup sees the whole
                                                   old or the whole new rule
Two lookups on one counter, any spacing            both are counted
Counter write or clear under traffic               counts before its slot are
                                                   replaced, later ones added
Counter snapshot under traffic                     includes exactly the lookups
                                                   before its slot
STATUS read or write after a clear                 waits until the clear is
                                                   visible, then completes
Set and clear of one status bit in one cycle       the bit stays set
Command or data write while ``BUSY``               ERROR, nothing changes
Counter request while a snapshot is in progress    ERROR, nothing changes
Transfer during an AHB reset                       ignored (``ahb_hreadyout``
                                                   stays high, OKAY)
Transfer while ``CORE_READY`` is 0                 ERROR, except ID and STATUS
                                                   reads
=================================================  ============================

Resets
------

Each reset input may be asserted at any time, for any width of 100 ps or
more, and the other
domain keeps running. Both halves of every clock-domain crossing are held in
reset while either domain is in reset, so no stale handshake survives a
reset of one side.

Core reset
~~~~~~~~~~

When ``rst_n`` falls, the AHB side first stops accepting transfers to the
core. Address phases sampled at the first and second rising edges of
``hclk`` after the fall are taken as before. From the third edge on (the
fourth, if the fall lies within the setup and hold window of the first
edge), ``CORE_READY`` reads 0 and transfers get ERROR as listed above. Only
once the ``clk`` side has seen that confirmation does the core reset begin,
so that no transfer completes with OKAY while any core logic is in reset.
The core reset reaches every register of the lookup path on the same cycle,
at most 17 ``clk`` cycles after ``rst_n`` falls. Until then the core runs
normally. A pulse of any width from 100 ps up, even shorter than a clock
period, gives a complete core reset.

The core reset clears:

- every lookup in flight (no result appears for it) and the header port;
- the root nodes, the key profiles, ``DEFAULT_ACTION`` and the rule staging
  registers;
- the core status word;
- a posted command or counter snapshot, whether or not it has been carried
  out; ``BUSY`` and ``COUNTER_DONE`` read 0 afterwards.

It does not clear the node, leaf and action memories or the counters. A
counter update that was in flight may be lost.

The core leaves reset after ``rst_n`` has risen and the AHB side has
confirmed that its half of every crossing is in reset. The header port then
takes headers again, at most 37 ``clk`` cycles after ``rst_n`` rises, and
from that cycle on every header gives a result. ``CORE_READY`` reads 1 at
most 18 ``hclk`` cycles after ``rst_n`` rises, and only once the core has
left reset.

AHB reset
~~~~~~~~~

While ``hresetn`` is low the slave ignores transfers and drives
``ahb_hreadyout`` high, ``ahb_hresp`` OKAY and ``ahb_hrdata`` zero, from the
moment it falls. The ``clk`` half of every crossing is reset within 4 ``clk``
cycles of the fall, and only after that, from the third rising edge of
``hclk``, are the register file and the ``hclk`` half of the crossings
reset. A command or snapshot that the core has not started is therefore
discarded, while one already started completes with the words that were
written for it. A ``STATUS`` clear that has not yet reached the core is
either applied whole or discarded, never in part. The lookup path, the
counters and the core status word are not otherwise affected, and lookups
continue.

The slave leaves reset at the fourth rising edge of ``hclk`` after
``hresetn`` rises (the fifth, if the rise lies within the recovery window of
the first edge): the first address phase it takes is the one sampled at the
next edge. ``CORE_READY`` then reads 1 once the ``clk`` half of the
crossings has left reset, within 12 ``hclk`` cycles of the rise: a read
whose address phase is sampled at the 12th rising edge of ``hclk`` after the
rise, or later, returns 1.

Partition interfaces
--------------------

The top instantiates the partitions as hardened blocks. Their ports are
listed here for integration. ``rst_n`` of a partition is a synchronous,
active-low reset driven from the top's reset fanout pipeline, and each
partition registers it once more inside, so that the top and all partitions
leave reset on the same cycle.

Tree engine ``acl_tree``:

=========================  =====  =============================================
Port                       Dir    Function
=========================  =====  =============================================
``clk``                    in     core clock
``rst_n``                  in     synchronous reset, active low
``tree_id[1:0]``           in     tree number, tied by the top
``lookup_valid``           in     the slot carries a key
``lookup_command``         in     the slot carries a tree command
``lookup_data[143:0]``     in     key, or command
``tree_result[20:0]``      out    valid, hit, class, priority, action index
``scan_en``                in     scan shift enable
``scan_in[1:0]``           in     scan chain inputs
``scan_out[1:0]``          out    scan chain outputs
=========================  =====  =============================================

A command on the lookup bus has ``lookup_command`` high and ``lookup_data``
laid out as [143:142] tree, [141:139] kind (0 to 4, as in the ``COMMAND``
register), [138:136] slot, [135:128] address, [127:0] data. Only the tree
whose ``tree_id`` equals the tree field acts on it. ``lookup_valid`` and
``lookup_command`` are never both high.

The tree result is [20] valid (the slot carried a key), [19] hit, [18] class
(0 unless hit), [17:8] priority (0 unless hit), [7:0] action index (0 unless
hit). The tree samples the lookup bus at its edge 3 and drives the result
from a register at its edge 11.

Merge partition ``acl_merge``:

=========================  =====  =============================================
Port                       Dir    Function
=========================  =====  =============================================
``clk``                    in     core clock
``rst_n``                  in     synchronous reset, active low
``tree0_result[20:0]``     in     result of tree 0, and likewise 1 to 3
``side_valid``             in     the slot carries a lookup
``side_length[15:0]``      in     its packet length
``command_valid``          in     one-cycle pulse: load a merge command
``command_kind[1:0]``      in     0 action, 1 counter write, 2 counter read,
                                  3 default action
``command_address[8:0]``   in     entry address
``command_data[127:0]``    in     entry data
``command_done``           out    one-cycle pulse: the command is carried out
``read_valid``             out    one-cycle pulse with the counter value
``read_data[63:0]``        out    counter value, registered
``result_valid``           out    a result is present
``result_data[143:0]``     out    result, in the top-level format
``scan_en``                in     scan shift enable
``scan_in[1:0]``           in     scan chain inputs
``scan_out[1:0]``          out    scan chain outputs
=========================  =====  =============================================

The side bus is driven from the top's lookup bus register (edge 2) and is
delayed inside the merge. The tree results are sampled at edge 12 and the
result leaves a register at edge 16. The merge holds one command. It loads
it on ``command_valid``, carries it out when a slot with ``side_valid`` low
reaches the stage of its memory, and pulses ``command_done`` (and, for a
counter read, ``read_valid`` in the same cycle). The top sends no new
command before ``command_done``.

Revision B1
-----------

Revision B1 adds a deny override to the choice of the winning rule and a
no-match flag to ``STATUS``. Every port, format, latency, register and reset
of A0 is kept, and ``ID`` reads the same value in both revisions.

=====================  ============================================  ============================================
Item                   A0                                            B1
=====================  ============================================  ============================================
winner within a tree   higher priority, then lower slot              class 1 over class 0, then higher priority,
                                                                     then lower slot
winner across trees    higher priority, then lower tree              class 1 over class 0, then higher priority,
                                                                     then lower tree
``STATUS`` bit 2       reserved, reads 0                             ``NO_MATCH``, W1C
=====================  ============================================  ============================================

Deny override
~~~~~~~~~~~~~

In B1 a matching rule with its class bit set (a deny rule) beats every
matching rule with its class bit clear, whatever their priorities. Among
matching rules of one class the A0 order holds: the higher priority wins,
then the lower slot within a tree and the lower tree across trees. The
result is therefore the matching rule that is first by class, priority,
tree and slot, in that order.

Only matching rules take part. A deny rule that does not match, whatever its
priority, never changes the result, so a permit rule that matches still
wins beside it. A lookup that no rule matches is a miss in both revisions,
with class 0 and the default action. The result format is unchanged, and
bit 140 of the result is the class of the winner.

The merge partition of B1 relies on a tree result with hit 0 carrying class
0, as the tree result format requires. A class bit with hit 0 would stop
every permit hit of that lookup from winning.

No-match flag
~~~~~~~~~~~~~

========  ==============  =====  ===========================================
Bit       Name            Type   Meaning
========  ==============  =====  ===========================================
2         ``NO_MATCH``    W1C    a result with hit 0 has been delivered
========  ==============  =====  ===========================================

Every result with hit 0, that is every lookup that no tree matched, sets
``NO_MATCH``. A result with hit 1 leaves it as it is. The flag is set in the
core status word on the rising edge of ``clk`` that drives the result onto
``res_valid`` and ``res_data``, and it is seen in ``STATUS`` as ``LOOKUP``
and ``HIT`` are. It stays set until software clears it.

Writing ``STATUS`` with a 1 in bit 2 clears the flag, and a 0 in bit 2
leaves it. Writing ones to ``LOOKUP`` and ``HIT`` leaves the flag as it is.
The clear takes effect in the core on one ``clk`` edge. A result with hit 0
that is delivered on that same edge leaves the flag set, so no miss is
lost, and a read that follows the clear then returns 1. A result with hit 0
delivered after that edge sets the flag again. Reads and writes that follow
a clear wait as for the other bits.

The core reset clears the flag, and a lookup that the reset drops sets
nothing. After the core reset the roots read zero, so every lookup misses
and sets the flag until the tables are written again. An AHB reset leaves
the flag in the core as it is. ``STATUS`` reads it again once
``CORE_READY`` reads 1 and the copy has been refreshed.

============================================================  ==========================
Case                                                          Outcome in B1
============================================================  ==========================
A deny rule matches beside a permit rule of higher priority   the deny rule wins, in one
                                                              row or across trees
A deny rule misses beside a permit rule that matches          the permit rule wins
Two matching rules of one class and one priority              the lower slot, then the
                                                              lower tree
A miss and a clear of ``NO_MATCH`` on one ``clk`` edge        the flag stays set
============================================================  ==========================
