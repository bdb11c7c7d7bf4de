Plaster-ACL verification
========================

The system testbench ``tb/plaster_acl_tb.sv`` drives ``plaster_acl`` at its
ports only and checks it against "Plaster-ACL interface". Every header that
is taken must give exactly one result 17 edges later, and that result is
compared bit for bit with the expected one. The expected results come from
the vector sets in ``tests/cases``, which ``model/make_cases.py`` generates
with the reference model, or from a small table that the bench writes and
models itself. The bench also checks ``body_out`` on every cycle, and judges
every AHB response as it is sampled: wait states, both cycles of an ERROR,
and the idle bus during an AHB reset.

``clk`` runs at 1.0 ns. ``hclk`` runs at 2.502 ns with a 0.3 ns offset,
so that its phase against ``clk`` slides through every value during a run.

Running the bench
-----------------

You normally run every test through sign-off from the repository root::

    signoff run signoff/plaster_acl.toml --only bench

Each run is one simulation, chosen with ``+test=NAME``. These plusargs are
also read:

================  ==============================================================
Plusarg           Effect
================  ==============================================================
``+seed=N``       seed for the random headers, gaps and data
``+errors=N``     number of failures printed before the run stops (default 1)
``+period_ns=P``  ``clk`` period in ns
``+trace_ahb``    prints every ``hclk`` cycle of the bus
================  ==============================================================

A run prints its progress, then ``BENCH PASS`` or ``BENCH FAIL`` with the
first error. All runs together must finish within 40 s of wall time.

Runs
----

=============  =================================================================
Run            What it checks
=============  =================================================================
workload       the main set (at least 10,000 lookups, one header per cycle),
               the lookup rate and six counters
rewrite        rules rewritten under traffic, with every lookup seeing the
               whole old or the whole new rule
counters       packet and byte counts for every tree, ties and misses, wrap,
               counter writes and snapshots under traffic and at full rate
status         ``LOOKUP`` and ``HIT``, clears, STATUS transfers held behind a
               clear, and clears while results arrive
core_reset     long, short and idle core resets under bus traffic, with a
               command and a snapshot pending, and ``DATA0`` and ``DATA1``
               writes with ``rst_n`` falling 1 ps before and 1 ps after the
               edge that samples them
ahb_reset      AHB resets during traffic, right after a command write and
               across a pending ``STATUS`` clear
overlap_reset  ``rst_n`` and ``hresetn`` overlapping under full-rate traffic,
               with a command and a snapshot pending and two transfers in
               flight, in each order of fall and rise, with edges away from
               and 2 ps from the clock edges, a 0.3 ns ``rst_n`` pulse inside
               an AHB reset and resets 0.2 ns apart
priority       the priority set, a changed default action, and a walk of the
               key crossbar through every select value
errors         decoding, read-back, every ERROR case, ignored transfers and
               bursts
walk           the walk set, every corner of the node step and rule compare
=============  =================================================================

RTL simulation has no metastability, so the cases of the interface
specification in which a reset edge falls inside a setup and hold or
recovery window (one edge later) are not run. The 4-cycle bound on the
``clk`` half of the crossings after ``hresetn`` falls and the 100 ps minimum
reset pulse are not checked either. Because the core reset bound of 17
cycles equals the latency, the check on results of lookups already in
flight when ``rst_n`` falls cannot fail; headers taken after the fall and
``body_out[527]`` carry that bound. In ``overlap_reset`` the window
in which a reset edge counts as inside the setup or recovery window is the
testbench's own 20 ps, since the specification gives no figure, and the
check that ``CORE_READY`` rises only once the core has left reset allows it
any edge after headers are taken again. The check that no transfer but an
``ID`` or ``STATUS`` read completes with OKAY covers the cycles from 17
after the fall of ``rst_n`` to the reopening of the header port only.

The ``overlap_reset`` run fails on an RTL copy in which the delayed AHB
reset also clears the core reset synchroniser of the host half ("header
taken 37 cycles after rst_n rose gave no result (limit 37)"), which
``core_reset`` and ``ahb_reset`` pass. A copy in which the delayed AHB reset
blocks the start of the core hold fails every run at start-up, where both
resets are low together.

Some checks apply in every run. A ``COMMAND`` write that completes with
OKAY must have exactly one wait state. No other transfer may wait, except a
STATUS transfer after a clear, which waits at most 16 ``hclk`` cycles.
``body_out`` must equal ``body_in`` of two edges before, with bit 527 low
while the core is in reset.

Key crossbar walk
~~~~~~~~~~~~~~~~~

The walk at the end of the priority run gives each tree a straight path to
its own leaf row. It then writes 64 profiles, four at a time, in which
``select[j]`` is (*r* + *j*) mod 64 for rotation *r*. Every key byte
therefore takes every select value once, including the values of 48 and
above that must give a zero byte. For each profile a random header and its
complement are looked up, and each has a rule that matches its key exactly
(both prefixes at length 32, single-value port ranges, all 48 other bits
compared). A header hits its own rule only if all 144 key bits are right, so
each bit of each select path is seen at both values.

Partition levels
----------------

The tree and merge levels run the same system testbench, with their faults
placed in ``dut.u_tree0`` and ``dut.u_merge``. Each level also has its own
partition testbench (``tb/acl_tree_tb.sv`` and ``tb/acl_merge_tb.sv``, run
``+test=unit``), which drives the partition ports directly.

Surviving mutants
-----------------

A mutant that no run catches gets a new check if it changes a port in some
run that keeps to the specification. The design is never changed to remove
one. Mutant numbers change whenever the RTL does, so they are given here by
file and line.

======  ============================================  ============================================  ==================
Level   Mutant                                        Change                                        Outcome
======  ============================================  ============================================  ==================
top     ``acl_byte_select.v:23``, ``group_byte[17]``  bit 1 of key byte 0 is 0 for selects 16 to    caught by priority
        of key byte 0 stuck at 0                      23
top     ``acl_ahb_slave.v:179``, the slave's reset    a STATUS write held behind a clear is         caught by status
        inverted in the logic of ``wait_write``       completed as a read, and its own clear is
                                                      lost
top     ``acl_status.v:47``, ``copy_turn`` stuck at   the status transfer register follows the      not visible
        1 for ``status_transfer``                     live status word on every ``clk`` cycle
top     ``plaster_acl.v:220``, ``core_reset`` stuck   ``lookup_valid`` is not cleared on the first  not visible
        at 0 for ``lookup_valid``                     edge of a core reset
top     ``acl_leaf_slot.v:97``, ``~staging_enable``   the leaf memory's clock gate also opens on    caught by the
        stuck at 1 in the leaf memory gate enable     cycles that load the staging register         staging proof
top     ``acl_counter_bank.v:118``, ``access`` stuck  counter bank 3 is read on cycles with no      not visible
        at 1 in the bank 3 read enable                access
tree    ``acl_tree.v:44``, ``command_here`` stuck at  the stage-3 data register loads on every      gone with the gate
        1 in the enable of ``u_gate_3``               cycle
merge   ``acl_counter_bank.v:49``, ``command_write``  every counter bank read enable is asserted    not visible
        stuck at 1 in ``access``                      on every cycle
======  ============================================  ============================================  ==================

Each new check was seen to fail once on a bad input before it was kept.
With the first mutant switched on in the mutated netlist, the crossbar walk
fails because a hit on slot 1 of tree 0 comes back as a miss. With the
second, the status run fails with ``HIT`` still set after the held write.
The exact wait-state check on ``COMMAND`` fails in the status and errors runs
on a copy of ``acl_ahb_slave.v`` in which a ``COMMAND`` write completes with
no wait state.

The reasons why the other five cannot be seen follow.

Status transfer register
~~~~~~~~~~~~~~~~~~~~~~~~

With the mutant, ``status_transfer`` holds the live status word instead of
the word captured at the last handshake turn. The clear still reaches the
core word only at a turn, and the AHB side still takes a copy only when the
request toggles. The copy it takes is the core word at that moment, which is
never older than the one the design would give, so every set bit arrives no
later and a clear is visible by the same copy. The specification gives only
an upper bound (16 ``hclk`` cycles), and allows a later result to set a bit
again, so no run can tell the two apart at the ports. The change matters
only in silicon, where a word that moves while the other domain samples it
breaks the crossing. That is a matter for the crossing check, not for
simulation.

Lookup bus valid in a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without its reset term, ``lookup_valid`` copies ``header_valid`` on the first
edge of a core reset, and ``header_valid`` is cleared on that same edge, so
the stray valid lasts one cycle. The tree engines receive their reset on the
same cycle as the top and are still in reset when they sample it, and
``side_valid`` keeps its reset, so the merge sees no lookup either. A
visible result would need a core reset of a single cycle. The reset handshake
holds the core in reset until the AHB side has seen it, which takes several
``clk`` cycles whatever the width of the ``rst_n`` pulse.

Extra regfile reads
~~~~~~~~~~~~~~~~~~~

The two counter bank mutants (top ``acl_counter_bank.v:118`` and merge
``acl_counter_bank.v:49``) only add read enables on cycles that carry no
lookup, counter write or counter read. The data read on such a cycle reaches
the adders and ``read_data`` only through registers whose loads require an
update or a read, so it is never used. The next access reads the bank again.
Note that the regfile model returns inverted data on an idle cycle, so an
unwanted use of that data would fail a test.

Stage-3 data register
~~~~~~~~~~~~~~~~~~~~~

With ``command_here`` stuck at 1, ``data_3`` in the tree engine loads the
lookup bus on every cycle. On the cycles that the gate would otherwise keep
closed, ``valid_3`` and ``command_3`` are 0 on the next cycle, so no stage
reads ``data_3`` until a later lookup or command loads it again.

The tree engine's input register later lost its clock gate, because its
enable came from the ports too late for a gate near the clock root, so this
mutant no longer exists.

Results
-------

Caught mutants, out of 30 drawn over all modules and 20 in control logic:

=====  ===========  ==========  ===============  ==============  ===========  ===============
Level  All, before  All, after  Control, before  Control, after  All, latest  Control, latest
=====  ===========  ==========  ===============  ==============  ===========  ===============
top    27           29          18               18              29           18
tree   30           30          19               19              30           20
merge  30           30          19               19              30           19
=====  ===========  ==========  ===============  ==============  ===========  ===============

The latest columns come from the CI run at commit ce6bbf8, after the input
registers lost their clock gates and the merge command port gained its
register stage.

The mutants that remain are the four listed above as not visible, and the
mutants that sign-off proves equivalent or sets aside.

Coverage
--------

CI runs coverage at every level from the RTL freeze on, with the bench and
the mutants (``signoff run ... --only lock,design,bench,mutants,coverage``).
At commit a5401e1 every run of the system testbench together reached:

=====  ================  ================  ==========================
Level  Lines             Branches          Not reached
=====  ================  ================  ==========================
top    99.8% (520/521)   99.5% (200/201)   one case item of the AHB
                                           slave's read decode
tree   100% (116/116)    100% (36/36)
merge  100% (102/102)     100% (33/33)       (sign-off run of the merge)
=====  ================  ================  ==========================

The tree and the merge are counted on their instances in the system bench.
At the same commit the mutants caught were 29 of 30 and 18 of 20 at the top
and all 30 and 20 at the tree.

Own checks
----------

The sign-off command does not trace scan chains, prove the staging hold
waiver, or measure several targets of the specification. The project's own
scripts cover them, and ``make signoff`` runs every one after the command.
Each has been seen to fail on a broken input, as the test targets show.

=================================  ==========================================  ==========================
Check                              What it shows                               Broken input (target)
=================================  ==========================================  ==========================
``make check-four-state``          no control output is unknown after reset    ``test-four-state``
                                   (Icarus, four states)
``make check-scan-shift-BLOCK``    every chain shifts a pattern end to end     ``test-scan-shift``
                                   on the placed or routed netlist
``make check-staging-proof``       the staging register never changes on an    ``test-staging-proof``
                                   edge at which its leaf memory writes
``make check-spares-BLOCK``        spare share, reach, ties, clocks, chains    ``test-own-checks``
                                   and the cluster beside the compare stage
``make check-b1-BLOCK``            class registers reach the compare stages,   ``test-own-checks``
                                   the reserve of 200 ps holds, the reserved
                                   status bits are flops on both sides
``scripts/check_targets.tcl``      SLVT share, outline ratio, starting         ``test-own-checks``
                                   utilization, top channels, clock insertion
                                   at the top's port registers
``scripts/flat_timing.tcl``        setup and hold of the whole hierarchy in    ``test-own-checks``
                                   sta, both modes, slow and fast corners
``scripts/ir_sum.py``              top drop plus the worse partition's drop    ``test-own-checks``
``make report-spares-BLOCK``       spares used and left by master, refusing    ``test-report-spares``
                                   a database that is missing or has none
=================================  ==========================================  ==========================

After a level's sign-off run, ``make ir-map-BLOCK`` draws the worst drop of
each rail per 1 um bin on the die of the final DEF into ``runs/BLOCK-ir.png``,
and ``make test-ir-map`` (part of ``make test-own-checks``) shows it refusing
broken voltage files.

Flat timing reads the top SDC on the flat netlist. The SDC counts its port
delays from the register nearest the mean clock arrival, and in the flat
netlist that mean includes the partitions' registers, which the top's own
sign-off leaves out. The script prints both means, and its port timing is
only as good as that reference. Since the top SDC is the only one read, the
script applies the one exception of the partitions that widens a check: the
tree engine's hold waiver from its rule staging registers to its low leaf
memories, which the staging proof covers. Without it the tenth pass's flat
run read hold -24.0 ps at FF on such a path.

In the fourth full pass, the first with a routed top, flat timing ran every
mode and corner and failed on its own annotation test: 26,360 drivers had
loads without parasitics, because the tree engine's SPEF names the nets
inside its kept slot modules (``slot\[1\].u_slot/net4066``) in a form that
the flat netlist does not match. Its slack figures from that run are no
result, and flat timing of the hierarchy stays open in the pending list.
