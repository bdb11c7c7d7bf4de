Design review
=============

The plan was reviewed before design work by reviewers who had no part in
it and who were given only the requirements and the plan. They worked
concrete cases through it and reported the faults they could show. A second
reading of the plan found five more cases (S1 to S5), and the first full
layout pass found two more (F1 and F2). The leaf row address stage, which
took the latency from 16 to 17, was reviewed in the same way by one reviewer
given only the requirements and the changed plan (L1 to L9). A reset-domain
analysis after the twelfth layout pass found one more case (X1), and the
reset scheme changed for it was reviewed in the same way (X2 to X7). Each row gives the
failing case, its severity, the fix now in the design and the test or run
that covers it. Test names are runs of the system testbench
(``tb/plaster_acl_tb.sv``, run as ``+test=NAME``) unless a partition bench
is named.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A 1,500-byte packet that hits reaches the counter add with no length,
       because the lookup bus carries only the key and the tree results only
       21 bits. Merge commands could not be told from tree commands either.
     - high
     - A 17-bit side bus (slot valid, packet length) from the lookup bus
       register to the merge, delayed inside it, and a separate merge command
       port from the update engine.
     - ``counters``: byte and packet counts for several lengths in every tree;
       ``workload``: counters checked after 12,000 lookups
   * - R2
     - A rule spans two macros and a command carries 128 data bits, so the
       halves of a rewrite landed in different idle slots and a lookup between
       them matched a rule in neither table.
     - high
     - A 128-bit staging register per tree. ``RULE_LOW`` loads it and
       ``RULE_HIGH`` writes both macros of the slot in one bubble.
     - ``rewrite``: live rules rewritten under traffic, each result equal to
       the old or the new table and never old after new
   * - R3
     - A lookup reading counter 37 on the edge that writes it read old data,
       and a bus clear was undone by a lookup that had already read the stale
       value.
     - medium
     - A read compares with both updates in flight, newest first. Bus writes
       enter the counter pipeline as updates (see S1 for the edge).
     - ``counters``: one counter at slot distances 1, 2 and 3, and clears
       under traffic; the regfile model returns wrong data on a same-edge
       read and write
   * - R4
     - A counter read could not return in its own bubble, because the result
       register may hold a valid lookup one edge later.
     - medium
     - A registered 64-bit read-data return from the merge to the update
       engine, apart from the result bus.
     - ``counters``: snapshots while lookups run with sparse idle slots
   * - R5
     - Registering the leaf row makes 17 edges, and four repeater stages would
       then reach 21, over the limit of 20.
     - medium
     - The leaf stage compares straight from the macro outputs (about 440 ps
       after them). A leaf register (latency 17) is the fallback, and at most
       three repeater stages are allowed.
     - Placed slow-corner timing of the edge 8 to 9 paths; latency checked on
       every result in every run
   * - R6
     - A status read right after a write-one-to-clear returned the old value,
       because the clear takes about 8 ns to cross and come back.
     - medium
     - A ``STATUS`` access that follows a clear waits with ``ahb_hreadyout``
       low until the clear is visible.
     - ``status``: clear, then read on the next transfer
   * - R7
     - With a valid header in every cycle, a counter read never reached the
       counters and held the AHB bus in its data phase forever.
     - high
     - The AHB side never waits for a slot. Commands are posted with ``BUSY``
       and an ERROR response when busy, and counters are read by request,
       poll and snapshot.
     - ``counters``: AHB transfers during the full-rate workload, every wait
       bounded
   * - R8
     - A reset of one domain reset only half of each crossing. A core reset
       lost a command that the AHB side had completed, and an AHB reset during
       a counter read made the next read return old data.
     - high
     - Each reset is synchronised into both domains, both halves of every
       crossing are held in reset while either domain is, and transfers to
       core registers get ERROR while the core is not ready.
     - ``core_reset`` and ``ahb_reset``: each reset alone in mid-traffic and
       mid-command, and an access in the first cycle after each reset ends;
       ``overlap_reset``: both resets overlapping in mid-traffic and
       mid-command
   * - R9
     - The B1 deny override took three gates a comparator (45 placed) against
       30, and a spare gate 30 um away costs 60 to 210 ps against the 50 ps
       reserved.
     - medium
     - Two gates a comparator (majority of the win term, own class and
       inverted other class), 12 in the designs and 30 placed, a 200 ps setup
       reserve on the leaf select and the merge compare, and extra spares
       beside them. An enable pin tied low in A0 was not taken, because A0
       ships without the function.
     - Slack of those stages in every full run; the B1 sign-off
   * - R10
     - A bottom-up count gives about 50,000 cells against 108,000.
     - high
     - The first synthesis decides. The planned size is corrected in the
       documents if the design stays far off, and nothing is padded.
     - Cell counts of the first synthesis and placement, per level (runs/)
   * - R11
     - With the clock entering on the west edge, the clock to the east column
       ran about 1,000 um round the merge, leaving ``body_out`` 45 to 143 ps
       short and 300 ps of skew between port registers.
     - high
     - ``clk`` enters on the north edge near x = 270 um, its trunk runs down
       the channel between the tree columns, and every west-to-east route
       goes through the north region. Insertion to port registers is budgeted
       at 300 ps.
     - Port budgets and port-register skew in the top's sign-off timing, and
       flat timing
   * - R12
     - The 50 ps reserved for B1 is smaller than one spare gate.
     - high
     - Merged with R9.
     - As R9
   * - S1
     - A bus clear applied at edge 17 is undone by a packet one slot behind
       it: that packet reads at its edge 15, finds no matching update in
       flight, and writes the old value plus one over the clear.
     - high
     - The bus write enters the counter pipeline at edge 16 in place of the
       sum of its idle slot, so it passes through both bypass stages.
     - ``counters``: one counter hit on every cycle with sparse idle slots
       while it is cleared, final count checked against a consistent split
       point; the merge's own bench (``tb/acl_merge_tb.sv``): a counter write
       with a lookup of the same counter exactly one slot behind it
   * - S2
     - In B1, a deny rule that does not match could beat a permit rule that
       does, because the majority term sees the raw class bit.
     - high
     - The class bit is masked with the match before the match register, and
       a tree miss sends class 0.
     - the tree engine's own bench (``tb/acl_tree_tb.sv``): a class-1 rule
       that does not match beside a class-0 rule that does, in every slot
       order, and class 0 whenever hit is 0; ``priority``: result class 0 on
       every miss
   * - S3
     - The AHB side learned of a core reset 2.5 to 5 ns late, so a command
       could complete with OKAY while the core was in reset, and a short
       reset could reset one half of a crossing only.
     - high
     - A closed-loop handshake: the AHB side blocks core transfers first, the
       core reset starts once that is confirmed, and it ends only after the
       AHB side has seen it. Any pulse width gives a full reset.
     - ``core_reset``: a pulse shorter than one ``clk`` period, and resets in
       mid-command
   * - S4
     - The sizing rule would choose five rules per leaf, which needs 38 placed
       spare gates for the deny override and a three-deep select that the
       200 ps reserve cannot cover.
     - medium
     - ``RULES_PER_LEAF`` is kept at 4, and the planned cell count is
       corrected in the documents if the total stays low.
     - Cell counts per level (runs/); the B1 gate count
   * - S5
     - No format named which of the 512 counters a lookup updates, nor whether
       a miss counts.
     - medium
     - Bits [8:0] of the action word name the counter, for hits and misses
       alike.
     - ``workload`` and ``counters``: counts checked per counter named by
       the action word
   * - F1
     - Every fakeram input needs 50 ps of hold, and the clock tree put the
       memories on a branch of their own, balanced by delay buffers, about
       50 ps after their registers at the fast corner. Hold repair added
       4,746 buffers to a tree engine of 17,147 cells (run r8), most of them
       in the compare channels, and global routing overflowed there.
     - high
     - Each memory is clocked behind a clock gate like the registers that
       drive it (``u_gate_leaf`` in each slot, ``clock_4`` and ``clock_6``
       for the node memories). A rule write that meets the first edge of a
       reset is dropped, so hold from the staging register to the low leaf
       memory is waived with a proof. Hold buffers fell to 1,841 and global
       routing converged with no overflow (runs r11 and r12).
     - ``make check-staging-proof``; ``rewrite`` and ``core_reset``; global
       route of runs r11 and r12
   * - F2
     - The leaf select plays every pair of slots, so a tree has six
       comparators, and the merge has three. Replacing each win term by a
       majority gate and an inverter, as the plan describes, takes 12 gates
       a tree and 54 counting every placed copy, against the 30 that B1 may
       use.
     - high (B1)
     - The deny override is made ahead of the comparators instead: each
       slot's (or tree's) hit becomes MAJ(hit, class, ~any class), which is
       hit AND (class OR no class anywhere) because a class bit is set only
       with its hit. The inverted any is one NOR3 and one OR2, so a tree and
       the merge take six gates each, 30 counting every copy. The spare
       cluster beside each compare stage holds five majority gates, a NOR3
       and an OR2.
     - B1 sign-off (not yet run); ``priority`` for the A0 compare
   * - L1
     - A row address register at the mouth of each compare channel leaves
       the spread in the level-2 step's cycle, because the address pins of a
       leaf macro are at the end of its pin edge that faces the node band.
       The register would save only the macro's setup and some load, a few
       tens of ps of the 458.6 ps miss.
     - high
     - The register for each slot sits beside the level-2 step in the node
       band, so the step has a cycle with a short hop and the spread to the
       macros a cycle of its own.
     - Routed tree slack of the edge 7 to 8 and 8 to 9 paths (record of the
       next full pass; not yet run)
   * - L2
     - Under B1 a class bit passes three spare gates (OR2, NOR3, MAJ) ahead
       of a comparator and a hit one, against a 200 ps reserve sized for
       two gates.
     - medium (B1)
     - No A0 change. The kit's four-input NOR is an xp master, which the
       flow does not use. The hit and class enter the compare after the
       priority comparison, so part of the depth can be hidden.
     - B1 timing sign-off on A0's layout (not yet run)
   * - L3
     - With ``scan_en`` timed in shift mode, its paths to ``hclk`` registers
       cross domains, which the plan bounds at 1.0 ns.
     - medium
     - The 1.0 ns bound applies to the crossing registers found from the
       netlist, not to port paths. Both clocks are 10 ns in shift mode, so
       the port path is timed at 10 ns.
     - Shift-mode sign-off of the top (not yet run)
   * - L4
     - The stage adds about 190 flops a tree, not 40, and the tree outline
       grows by one grid step.
     - low
     - The plan counts the stage-8 data register. The outline is derived from
       the netlist that holds the stage, within the outline goal of
       29,000 um\ :sup:`2`.
     - Floorplan of the next full pass
   * - L5
     - The plan did not say where the high half of a rule write comes from at
       edge 9. Taken from the slot's key copy, it would be the previous
       lookup's key.
     - low
     - The high half comes from the stage-8 data register and the low half
       from the slot's staging copy, which loads at edge 9 of a low-half
       command.
     - ``rewrite`` and the tree bench's rule writes
   * - L6
     - The side bus delay inside the merge was not specified. With the old
       depth a held merge command would fire in the slot of a lookup.
     - low
     - The merge delays the side bus from edge 3 to edge 15.
     - ``counters`` and the merge bench's command tests
   * - L7
     - ``scan_out`` would be unconstrained in func mode once ``scan_en`` is
       held at 0.
     - low
     - Every ``scan_out`` keeps an output delay in func mode (400 ps at the
       top, 700 ps at the partitions).
     - Sign-off ``constrained`` check at every level
   * - L8
     - The nearest leaf of a spare flop could be a gated leaf or, at the top,
       an ``hclk`` leaf.
     - low
     - Spare flops go on the clock port net of the nearest functional flop
       before the clock tree is built, so they join its free-running tree.
     - The clock tree reports of the next full pass. No script of the
       project checks a spare flop's clock net yet.
   * - L9
     - The plan described the leaf select as a tournament in one place and as
       every pair in parallel in another.
     - low
     - The plan now gives the built structure: every pair in parallel in the
       leaf select, a tournament in the merge.
     - ``priority``
   * - X1
     - ``rst_n`` falling inside the setup and hold window of the ``hclk``
       edge that samples a ``DATA0`` write let the response registers and the
       write strobe settle apart: a one-cycle ERROR with ``ahb_hreadyout``
       high, or OKAY writes that were lost. ``hresetn`` did the same to the
       status copy turn, so part of a clear could be applied.
     - high
     - A reset synchroniser's output only resets flops. Every flop that it
       steers otherwise sees a copy delayed by two more flops of the same
       clock, in both domains.
     - ``core_reset``: ``DATA0`` and ``DATA1`` writes with ``rst_n`` falling
       1 ps before and 1 ps after the sampling edge (fails on the RTL before
       the fix)
   * - X2
     - An AHB reset cleared the command words on its first ``hclk`` edge
       while the update engine could still take them, so a command could be
       carried out with cleared or mixed words. A toggle of the status copy
       reset beside a pending clear word could likewise clear part of the
       status word.
     - high
     - The delayed ``hclk`` copy of ``hresetn`` resets the register file and
       the ``hclk`` half of every crossing two edges after the ``clk`` half is
       held, so the words that the ``clk`` domain reads never change under it.
       The slave stays idle until that copy falls.
     - ``ahb_reset``: resets right after a command write (full effect or
       none) and 16 resets across a pending ``STATUS`` clear (applied whole
       or not at all)
   * - X3
     - The plan did not say that the AHB side waits for the core to leave
       reset, so a transfer could seem to complete with OKAY while the core
       was still in reset.
     - high
     - None needed in the design, which unblocks only once the end of the
       fanout pipeline has left reset and the ``clk`` half of the crossings
       is up. The plan now says so.
     - ``core_reset``: STATUS read at every ``hclk`` edge after the rise and
       transfers in the first cycle with ``CORE_READY`` 1
   * - X4
     - With ``rst_n`` and ``hresetn`` low together, the plan's wording let an
       AHB reset hold the core reset handshake, so the core reset could be
       lost or late.
     - high
     - None needed in the design, in which neither ``hresetn`` nor its copies
       touch the core reset handshake. The plan now says so.
     - Both resets at start-up in every run, and ``overlap_reset``: eight
       overlaps in mid-traffic, in each order of fall and rise (fails on an
       RTL copy in which the delayed AHB reset holds the core reset
       handshake)
   * - X5
     - ``rst_n`` does nothing while ``hclk`` is stopped, because its only
       synchroniser is clocked by ``hclk``.
     - medium
     - None. The interface requires both clocks to run whenever either reset
       is asserted or released.
     - The four-state run and every bench run start both clocks before the
       resets
   * - X6
     - A reset pulse narrower than the synchronisers' minimum set pulse may
       set neither stage.
     - low
     - The interface now asks for pulses of at least 100 ps.
     - Not tested below the 300 ps pulse of ``core_reset``
   * - X7
     - The plan did not name the protocol of the status copy crossing, whose
       toggle, reset on its own, could look like a new copy.
     - low
     - The toggle and its clear word are reset on the same edge by the
       delayed copy, after the ``clk`` half is held. The plan names the
       crossings' handshakes in section "Clocks, modes and resets".
     - ``ahb_reset`` and ``status``
