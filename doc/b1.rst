Plaster-ACL B1 revision
=======================

B1 is the metal-only revision of Plaster-ACL. It is delivered beside A0,
which ships without it, and it makes two changes: a deny rule that matches
beats every permit rule that matches, and a sticky no-match flag appears in
bit 2 of ``STATUS``. What you see at the ports and registers is specified
in "Plaster-ACL interface", section "Revision B1". Both changes are built
from spare cells on A0's routed databases, so every cell keeps its master
and its place, and the device layers, V0 and M1 stay as they are in A0.

A0's RTL, scripts and testbenches are never changed for B1. The B1 changes
to the RTL and the testbenches are kept as one patch, ``eco/b1.patch``,
which make applies to a copy under ``build/b1``.

Deny override
-------------

A0 already brings the class bit of every slot to the leaf select, and of
every tree to the merge compare. The class bit is masked with the match
before the match register, so a rule that does not match carries class 0,
and a tree that misses sends class 0.

B1 masks the hits ahead of the comparators, which stay as they are. The hit
of each slot in the leaf select (``acl_leaf_select``), and of each tree in
the merge compare (``acl_merge_compare``), becomes::

    MAJ(hit, class, no_class)    no_class = NOR3(class0, class1, OR2(class2, class3))

Because a class bit is set only with its hit, the majority equals hit AND
(class OR no_class). When any candidate has its class bit set, only the
hits with the class bit reach the comparators. Otherwise every hit does.
Priority and the lower slot or tree then decide as in A0. In the merge the
winner of each pair carries its masked hit into the final round, so the
multiplexers of the pairs take the majority outputs as their hit bit. Slot
4 of the leaf select is tied off at four rules per leaf, so its term takes
no gate.

A class bit passes three spare gates (OR2, NOR3 and the majority) before a
comparator, and a hit passes one. A spare gate 30 um away costs 60 to
100 ps, against the 200 ps setup reserve that A0 keeps on the leaf select
and the merge compare. A0's SDC holds that reserve with an 800 ps bound on
both stages. B1 spends it, so ``eco/b1.patch`` takes the bound out of the
B1 copy of the partitions' SDC (``build/b1/constraints``), and the B1
sign-off times both stages on the whole cycle.

No-match flag
-------------

Bit 2 of the core status word in ``acl_status`` gets a set term: a valid
result with hit 0. The flag register, its copy in the ``hclk`` domain and
the clear that crosses back are real registers in A0 already, so nothing
else changes. A set and a clear in the same ``clk`` cycle leave the flag
set, as for ``LOOKUP`` and ``HIT``.

From spares the set term is NOR3(inverted valid, hit, core reset), ORed
into the input of the flag register. Taking the core reset into the NOR3
keeps the flag clear on every edge at which the register is reset, as the
RTL does.

Gate counts
-----------

The requirement allows 30 spare gates for each change, counting every
placed copy. These are the gates of the RTL change as the ECO is to build
it.

=============  ===============  ===============================  =====  ======  ==========
Change         Level            Gates                            Each   Copies  All copies
=============  ===============  ===============================  =====  ======  ==========
deny override  ``acl_tree``     4 MAJx2, 1 NOR3x1, 1 OR2x2       6      4       24
deny override  ``acl_merge``    4 MAJx2, 1 NAND4xp75             5      1       5
no-match flag  ``plaster_acl``  1 INVx2, 1 NOR3x1, 1 OR2x2       3      1       3
=============  ===============  ===============================  =====  ======  ==========

The deny override takes 6 + 5 gates in the designs and 29 counting copies,
one under the limit of 30. The no-match flag takes 3. The spare cluster
beside each leaf select holds the majority gates, the NOR3 and the OR2 that
the deny override needs, and the one beside the merge compare the majority
gates and a NAND4. The general clusters near the status word in the east
column hold the inverter, NOR3 and OR2 of the flag.

A0's merge keeps every register bit on its inverted output only, and since
its compare never reads the class bit, no net in A0 carries a class bit
true. The merge's gates are therefore built on the inverted bits: a
majority gate is its own dual, so MAJ(hit_n, class_n, any class) gives the
inverted masked hit, and any class is NAND4 of the four inverted class
bits. With the two-input spares alone, any class took three gates
(OR2 of two NAND2), and the override 31 gates counting copies (record
"B1: spare-cell ECO of the partitions"), so the merge's compare cluster now
holds a NAND4.

The sign-off command reports cells added, removed, resized and moved, which
the B1 configurations hold at 0, but it counts no spare cell wired in. The
gate count above therefore rests on the RTL change until it is counted on
the ECO's databases.

Building the B1 copy
--------------------

Run these from the repository root:

======================================  ========================================================
Command                                 What it does
======================================  ========================================================
``make b1-rtl``                         copies ``rtl/`` and ``tb/`` to ``build/b1`` and applies
                                        ``eco/b1.patch`` there
``make b1-bench``                       builds the B1 copy with Verilator and runs every test of
                                        the system testbench, then the tree and merge benches
``make test-b1-bench``                  runs the B1 testbenches on the A0 RTL: they must pass with
                                        A0 results and fail with B1 results
``python3 model/make_b1_cases.py``      rewrites the B1 vectors in ``tests/cases/b1``
``python3 model/test_model.py``         the model's unit tests, both revisions
======================================  ========================================================

The sign-off configurations ``signoff/acl_tree_b1.toml``,
``signoff/acl_merge_b1.toml`` and ``signoff/plaster_acl_b1.toml`` include
the locked limits of their A0 level and read the design descriptions
``designs/*_b1.json``, whose RTL and testbenches are those of ``build/b1``.
Run ``make b1-rtl`` first, then for each level::

    signoff run signoff/acl_tree_b1.toml --only lock,design,bench -j 3 --out build/b1-fn-acl_tree

Their ``[frozen]`` table starts from A0's routed database of the level
(``build/flow/results/asap7/LEVEL/base/6_final.odb``) and keeps the ports,
placement, base layers, pins, pin order and outline, and the wires of V0
and M1. Their ``[files]`` name the ``b1`` variant of the flow, which the
ECO script is to write.

Testbench runs
--------------

The B1 testbench reads ``+revision=A0`` or ``+revision=B1`` (the default)
and takes its expected results from the model of that revision. Under B1
the bench's own small table ranks a deny rule above its priority, the sets
of ``tests/cases`` are checked against their B1 results in
``tests/cases/b1``, and ``STATUS`` bit 2 is checked against the misses that
the bench has seen since the last clear of the bit. Under A0 bit 2 must
read 0.

==============  ===================================================================
Run             What it checks
==============  ===================================================================
``b1_deny``     The deny set with no rule, each rule alone (a deny rule that
                misses beside a permit rule that hits), every pair (a deny rule
                that hits beside a permit rule of higher priority, in one row and
                across trees) and random sets, with gaps and back to back.
``b1_nomatch``  A hit leaves the flag clear and a miss sets it within 16 ``hclk``
                cycles. The flag is sticky, ones in ``LOOKUP`` and ``HIT`` leave
                it and a one in bit 2 clears it alone. It is set and cleared six
                times among hits at full rate and eight times under mixed
                traffic. With a miss on every cycle, 16 clears each meet a set on
                their own cycle and leave it set. An AHB reset leaves it, a core
                reset clears it, and the first miss after the core reset sets it.
==============  ===================================================================

The tree bench checks a matching deny rule beside a matching permit rule of
higher priority in every slot order, and its priority tests expect the
deny rules to win where they match. The merge bench ranks tree results by
class, then priority. A tree result with hit 0 and class 1 breaks the tree
result format and would hide every permit hit under B1, so under B1 the
merge bench keeps a missed tree's class bit at 0, as a tree engine does.

Results
-------

These were run on the B1 copy built by ``make b1-rtl``.

================================================  ===============================================
Run                                               Result
================================================  ===============================================
``python3 model/test_model.py``                   53 tests, OK
``make b1-bench``                                 all 11 system testbench runs PASS under B1,
                                                  tree and merge benches PASS
``make test-b1-bench``                            both TEST PASS: on the A0 RTL the B1 benches pass
                                                  with A0 results, and with B1 results ``b1_deny``
                                                  fails at lookup 19 (a permit of 900 beats a deny
                                                  of 800), ``b1_nomatch`` at "after a miss: STATUS
                                                  no-match flag 0, expected 1", the tree bench on
                                                  a permit of 500 beating a deny of 3 and the
                                                  merge bench on a permit tree beating a deny tree
                                                  of equal priority
A0 testbenches, unchanged, on the B1 RTL          all fail, as they must: the nine system runs on
                                                  a deny result or on ``STATUS`` bit 2, the tree
                                                  bench on a deny rule of priority 99 beating a
                                                  permit of 100, the merge bench on a deny tree
                                                  beating a permit tree of equal priority (run
                                                  outside make, built as ``b1_bench.sh`` does)
``signoff run ... --only lock,design,bench``      PASS for lock, design and bench at all three
                                                  levels (SIGNOFF PARTIAL, as ``--only`` gives)
================================================  ===============================================

Spare cells used and left
-------------------------

``make report-spares-BLOCK`` reads the routed database of a level and
counts its spare cells by master, used and left, with their area and their
share of the level's cell area. It writes the table to the level's reports
folder as ``spares_6_final.rst`` (another database by ``CHECK_STAGE``, the
B1 databases by ``VARIANT=b1``). A spare counts as used when an input that
``flow/lib/spares.tcl`` tied low (every gate input, and D of a flop) is off
the tie cell of its own cluster, or when its output reaches anything but a
scan input, through buffers and inverters. A spare flop's QN therefore still
counts as left while it drives only the next stage of its chain. The
``TIELOx1`` ties are not counted as spares, as in the spare check, and the
share is of the standard cells other than the spares, fillers, taps and
decaps.

These figures were written by ``scripts/report_spares.tcl`` from the routed
A0 databases in ``build/flow/results/asap7/LEVEL/base/6_final.odb``: the
tree engine with SHA-256 ``5743471d`` (routed, timing not closed) and the
merge with SHA-256 ``7b77401b`` (signed off). No spare is used in A0.

=======================  =====  =========  ==========  ==========  ===========
Master                   Kind   Tree left  Tree (um2)  Merge left  Merge (um2)
=======================  =====  =========  ==========  ==========  ===========
AND2x2_ASAP7_75t_R       gate   46         4.024       16          1.400
AO21x1_ASAP7_75t_R       gate   46         4.024       16          1.400
AOI21x1_ASAP7_75t_R      gate   46         5.365       16          1.866
BUFx2_ASAP7_75t_R        gate   46         3.353       16          1.166
INVx2_ASAP7_75t_R        gate   50         2.916       20          1.166
MAJx2_ASAP7_75t_R        gate   50         6.561       20          2.624
NAND2x1_ASAP7_75t_R      gate   46         4.024       16          1.400
NOR2x1_ASAP7_75t_R       gate   46         4.024       16          1.400
NOR3x1_ASAP7_75t_R       gate   46         7.377       16          2.566
OAI21x1_ASAP7_75t_R      gate   46         5.365       16          1.866
OR2x2_ASAP7_75t_R        gate   46         4.024       16          1.400
SDFHx1_ASAP7_75t_R       flop   46         16.767      16          5.832
=======================  =====  =========  ==========  ==========  ===========

==============  ====  ====  ==========  ==========  ==========  ===============
Level           Used  Left  Used (um2)  Left (um2)  Left share  Cell area (um2)
==============  ====  ====  ==========  ==========  ==========  ===============
``acl_tree``    0     560   0.000       67.826      3.18%       2130.153
``acl_merge``   0     200   0.000       24.086      3.00%       801.754
==============  ====  ====  ==========  ==========  ==========  ===============

The tree and the merge each have one cluster more than their grid, beside
the compare stage, with four more ``MAJx2`` and ``INVx2``. The B1 figures
are under "Layout results". The report
fails on a database that is missing or holds no spare cell, and
``make test-report-spares`` (part of ``make test-own-checks``) shows both
and shows that it counts a spare inverter, NAND2 and flop that a copy of
the merge has wired in.

Layout results
--------------

The ECO scripts (``eco/b1_acl_merge.tcl`` and ``eco/b1_acl_tree.tcl`` on
``eco/b1_lib.tcl``, ``make b1-eco-PARTITION``) read the level's routed A0
database, take each spare they use out of its chain, wire it in, and route
only the nets they touch, with every other net held fixed. While they
route, temporary V1 blockages cover each touched pin except at A0's via,
so every VIA12 stays where A0 has it, and the script writes no database
when the touched nets' M1 differs from A0's.

On the tenth pass's merge (signed off at A0 on the flow of commit
08ea02a) the ECO wires 5 gates (4 ``MAJx2`` and the compare cluster's
``NAND4xp75``), touches 22 nets, routes them in one round with no
violation and M1 unchanged against A0, and reroutes no other net.
``signoff/acl_merge_b1.toml`` gives SIGNOFF PASS with 29 checks (recorded,
record "Eleventh pass"), with cells added, removed, resized and moved all
0, V0 and M1 unchanged, equivalence with the B1 RTL, setup +20.0 ps and
hold +6.8 ps. Three of the compare cluster's majority gates are passed
over because two of their pins' A0 vias share an M2 track less than 90 nm
apart, so the majority gates of trees 1 to 3 come from the general
clusters. The spares of that database, by ``make report-spares-acl_merge
VARIANT=b1``:

=======================  =====  ====  ====  ==========  ==========
Master                   Kind   Used  Left  Used (um2)  Left (um2)
=======================  =====  ====  ====  ==========  ==========
MAJx2_ASAP7_75t_R        gate   4     16    0.525       2.100
NAND4xp75_ASAP7_75t_R    gate   1     0     0.204       0.000
other masters            both   0     180   0.000       21.461
all                      both   5     196   0.729       23.561
=======================  =====  ====  ====  ==========  ==========

The left spares are 2.89% of the merge's 814.8 um2 of standard cells.

Each routing round is a session of its own. A second ``detailed_route`` in
one session keeps the router's own copy of the design, with the first
call's V1 blockages and its fixed mark on every net fixed then, so a spare
replaced after a first round left its chain and tie nets without wires. In
the tenth pass this cost the merge's B1 23 A0 vias. A round that leaves a
violation on a touched net now names the spare nearest it and starts again
from A0 in a new session without that spare, up to three rounds.

On the tree engine's run ``t2`` of the tenth pass, routed clean, the ECO
wires 6 gates (4 ``MAJx2``, an ``OR2x2`` and a ``NOR3x1``), so the
override takes 29 gates counting the four tree copies. Its first routing
round leaves no violation, M1 is unchanged against A0, and the sign-off
(``signoff/acl_tree_b1.toml``, record "Tenth pass") proves the frozen
layers and the equivalence with the B1 RTL. It fails timing, though: setup
-163.8 ps at SS on the leaf select and 8 pins over the slew limit, because
the spares beside the leaf select lie up to about 130 um from the slots'
match and class registers in the compare channels. The spares of that
database, by ``make report-spares-acl_tree VARIANT=b1``:

=======================  =====  ====  ====  ==========  ==========
Master                   Kind   Used  Left  Used (um2)  Left (um2)
=======================  =====  ====  ====  ==========  ==========
MAJx2_ASAP7_75t_R        gate   4     46    0.525       6.036
NOR3x1_ASAP7_75t_R       gate   1     45    0.160       7.217
OR2x2_ASAP7_75t_R        gate   1     45    0.087       3.937
all                      both   6     554   0.773       67.053
=======================  =====  ====  ====  ==========  ==========

The left spares are 3.11% of the tree's 2,157.1 um2 of standard cells.

The top's script (``eco/b1_plaster_acl.tcl``) sets the no-match flag with
6 spares, a ``NOR2x1``, an ``AND2x2`` and an ``OR2x2`` before each of the
two bit-2 flops of the status word and its transfer register. A single
``AO21x1`` would do for the last two, but on the routed top every
``AO21x1`` spare has the vias of its A2 and B tie-offs on one M2 track, 54
nm apart, where the ECO cannot reach both pins. On the fifteenth pass's
routed top it wired its 6 spares in the north region (x = 370 to 441 um),
and the detailed router finished the 21 touched nets with 0 violations and
no M1 change against A0.

Not yet done
------------

- B1 timing at the tree engine (the leaf select's spares are too far from
  the registers they read).
- The B1 hand-off views.

A0 does not sign off at the top yet (hold on the lookup bus and the clock
pin slew in the middle channel), and the top's B1, which starts from A0's
routed database, keeps those misses.
