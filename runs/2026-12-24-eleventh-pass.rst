Eleventh pass: slew margins, the top on routed views, clock swaps
==================================================================

This pass tried the tenth pass's tree engine run ``t2`` again from its
clock tree stage with a new global route repair (trial ``t4``, dropped),
and rebuilt the top from synthesis on ``t2``'s routed views with a new clock
stage, global route repair and two threshold voltage ECOs. The merge's A0
was not run again, and its B1 now routes and signs off. Every stage ran by
make target, not as one ``make signoff``.

Tree engine: slew margin on the global routes (dropped)
-------------------------------------------------------

``t2`` signed off with two pins over the 320 ps slew limit at SS (336.7 and
323.8 ps), on long compare channel nets whose drivers were already SLVT.
The flow's own extraction reads these nets about 13% faster than sign-off's,
and the second design repair on the global routes saw neither. Trial ``t4``
ran it with a 20% slew margin, so that it buffered every net above 256 ps
on the global routes. ``t4`` starts from
``t2``'s clock tree database, so the tree's pins, and the views that the top
is placed on, were unchanged::

   repair_design -verbose -slew_margin 20
   [INFO RSZ-0034] Found 84 slew violations.
   final |     +0.2% |       6 |     134 |            78 |         0

======================  ==================  ==================
Global route            ``t2``              ``t4``
======================  ==================  ==================
setup, SS               +7.0 ps             +5.2 ps
TNS                     0                   0
hold                    +8.2 ps             +6.7 ps
nets repaired again     8                   84 (134 buffers)
overflow                0                   0
======================  ==================  ==================

The detailed route of ``t4`` followed ``t2``'s closely for ten iterations
and then stalled: ``t2`` reached 0 in 21 iterations, ``t4`` stood at 16,
12, 6 and 5 violations from iteration 15 and ended at the cap of 24 with 5,
four of them shorts on M2 and M3 at the level-2 memory's corner (x 99 to
116 um, y 86 to 102 um), where the stage-3 and stage-5 nets enter the
column channel::

   10,917 → 4,414 → 4,284 → 1,397 → 642 → 349 → 234 → 178 → 125 → 96 → 72 → 72
   → 35 → 24 → 16 → 16 → 16 → 16 → 16 → 12 → 12 → 6 → 6 → 6 → 5
   violation type: Short  srcs: net:_05269_ net:data_3\[135\]  on Layer M2
   violation type: Metal Spacing  srcs: net:VDD net:slot\[2\].u_slot/row_clock  on Layer M3

The mend step removed the wires around them, and its router stopped in
pin access on a scan flop of that corner::

   [ERROR DRT-1231] Pin data_5\[26\]$_DFF_P_/SE does not have access point

The 134 new buffers went partly into the corner that has held the tree's
last violations on every pass. ``t4`` is dropped, the margin is not in the
flow, and the tree stays ``t2``, with its two slew pins open.

Top: built on the routed views
------------------------------

The tenth pass placed the top on the tree's clock tree views, as ``make
signoff`` did, and finished it on the routed views. The trees' input
registers are then clocked later than the top's hold repair assumed, and the
signed-off top missed hold by 16.8 ps at FF on the lookup bus into
``u_tree1`` (flat: -16.6 ps). ``scripts/signoff.sh`` now builds the top
only once both partitions' routed views are written, so that its clock tree
offsets and every repair see the partitions as they are signed off. This
makes ``make signoff`` longer by the top's placement and global route.

Three more changes went into the top's flow:

- Input buffers at their pins (``flow/plaster_acl/clock.tcl``). The
  placer had drawn the buffers of ``scan_in[2]`` and ``scan_in[3]`` 227 um
  from their pins, towards the trees' scan pins, and the pin nets, which
  repair leaves alone from the clock tree stage on, gave the worst slew of
  the tenth pass's sign-off (``input988/A``, 0.61 ns). The clock stage now
  moves every input buffer more than 50 um from its pin back to it (3 in
  this run).
- A 20% slew margin on the second design repair after global route
  (``flow/plaster_acl/global_route_repair.tcl``), as in the tree.
- A 30 ps setup margin (``SETUP_SLACK_MARGIN``). The crossbar's profile
  select lost 53 ps between global and detailed routing in the tenth pass.

======================  ==================  ==================
Global route            tenth pass          this pass
======================  ==================  ==================
setup, SS               -26.4 ps            -14.2 ps
TNS                     -189.9 ps           -14.2 ps
hold                    +6.7 ps             +10.0 ps
slew pins (flow)        14                  12
overflow                0                   0
======================  ==================  ==================

The worst path at global route now runs from ``scan_in[10]`` on the south
edge to ``header[0]`` in the west column, the start of a core scan chain.
Since the tenth pass a chain starts on an input port register, so that its
first flop is clocked with the port registers, and the header registers lie
about 300 um from the scan pins. This is a weakness of the chain ends at the
top, found here and not fixed on this pass.

The top then routed clean in 15 iterations, and the mend step found
nothing to do::

   25,033 → 10,638 → 9,507 → 1,880 → 525 → 233 → 133 → 62 → 51 → 51 → 26 → 8
   → 5 → 5 → 0
   Route mend: 0 violations left

Top: clock ECO by threshold voltage swaps
-----------------------------------------


The tenth pass's clock ECO took pad buffers out of the chains ahead of the
late taps and routed their nets again, and its router held at 55 violations
for passes of ten minutes each, so the signed-off top had no clock ECO and
a port register skew of 88.4 ps. Sign-off counts that skew from the mean
clock arrival of every ``clk`` register (2,683 in the top, its mean 515.0
ps at SS), not from the port registers alone, and that mean includes the
432 key profile registers, whose gates are clocked about 250 ps late for
their enable from the update engine 380 um away. The east column then sat
88 ps before the mean::

   sink  clk  body_data2[64]$_DFF_P_/CLK  0.426590
   sink  clk  header[17]$_DFF_P_/CLK      0.492149

``flow/plaster_acl/clock_eco.tcl`` now swaps clock buffers to another
threshold voltage, which keeps every footprint, pin and wire. It measures
the header, body and result registers against the mean of every ``clk``
register on the extracted wires and moves, in turn, the east tap's chain and
levels later, the profile gates' pads and gated tree earlier, and single
leaf buffers of the furthest port registers. A move is kept only if it
brings the port registers nearer the mean and costs no setup or hold. On a
copy of the tenth pass's routed top::

   Mean of every clk register 551.7 ps, port registers up to 94.8 ps from it, 671 over 50 ps
   ...
   Mean of every clk register 561.3 ps, port registers up to 43.4 ps from it, 0 over 50 ps
   Clock ECO: 126 clock buffers swapped to another threshold voltage

On this pass's routed top, finished on ``t2``'s routed views, the ECO
took the port registers from 74.2 to 43.0 ps off the mean with 131 swaps.
Slowing the west column's chain was tried in each round and undone every
time: the profile gates hang below it, so it moved the mean more than the
port registers.

The swap-only timing ECO (``ECO_SWAP_ONLY``) now runs on the top as well.
On a copy of the tenth pass's routed top it took setup from -79.0 to -43.0
ps and TNS from -4,679.6 to -43.0 ps with 436 swaps, and its slew rounds
swapped 116 drivers, leaving 80 nets over the limit in the flow's reading.

Top sign-off
------------

``signoff run signoff/plaster_acl.toml --record`` on the database after
both ECOs::

   SIGNOFF FAIL plaster_acl (not signed off): 25 passed; failed: clocks; open: slack, electrical, levels

   setup/func/SS       +30.2 ps   command_kind[3] to a key profile gate's enable
   hold/func/FF        -17.6 ps   lookup_data[10] to u_tree1/lookup_data[10], 62 endpoints
   hold/func/SS        -1.0 ps    body_in[272] to body_data1[272], 2 endpoints
   port_skew/func/SS   40.0 ps    0 of 1,587 port registers over 50 ps (TT 34.3, FF 30.9)
   slew/func/SS        20 pins over, worst wire33041/A 0.54 ns
   ir drop             VDD 1.16%, VSS 1.16%

The one failed item is the pending row for clocks, which now passes, so the
row is removed. Setup passes at the top for the first time.

======================  =====================  =====================
Sign-off, SS            tenth pass             eleventh pass
======================  =====================  =====================
setup                   -79.0 ps, 164 endp.    +30.2 ps
hold, FF                -16.8 ps, 14 endp.     -17.6 ps, 62 endp.
port register skew      88.4 ps                40.0 ps
slew pins over 320 ps   201 (0.61 ns)          20 (0.54 ns)
levels                  open                   open (tree OPEN)
======================  =====================  =====================

Hold at the trees' lookup inputs did not improve with the routed views.
The clock ECO's guard keeps the total hold slack from getting worse, but
the flow's hold repair at the clock tree stage counts from the trees'
pins, and the swaps cannot add delay, so the lookup bus hold miss stays.
The remaining slew pins are long-wire repair buffers whose nets the flow
read under the limit.

Own checks at the top: spares and the B1 hooks pass; SLVT share 17.4%,
outline 2.17 and the widest channel 10.8 um pass; clock insertion at the
port registers is 528.1 ps (clk) and 358.5 ps (hclk) against 300 ps,
because the clock ECO moves the port registers towards the mean of every
register, which the gated profile registers hold late. The IR sum passes
(VDD 2.01%, VSS 2.03% of 0.7 V, worst paths through the merge and the
tree). Scan shift passes through all 13 chains. Picture of the route:
``runs/plaster_acl-route.png``.

Flat timing
-----------

``scripts/flat_timing.tcl`` reads only the top SDC, so it had missed the
tree's hold waiver from the rule staging registers to the low leaf memories,
which the staging proof covers. It now applies it per tree. On the tenth
pass's sign-off runs, func mode::

   flat: hold waived from 2320 staging registers to 2048 leaf memory data pins
   func   SS           -161.2         -8.2         0  FAIL
   func   FF             56.3        -16.6         0  FAIL

The setup miss runs from ``scan_in[3]`` through the misplaced input buffer
(113.5 ps into 227 um of wire) and a hold buffer that the tree's own repair
put on its scan input (370.9 ps at SS), because the tree's constraints let
``scan_in`` arrive at 0 ps after its mean. Both hold misses are the top's
lookup bus into ``u_tree1``.

On this pass's top (with the tenth pass's tree and merge)::

   func   SS   setup +7.1 ps     hold -14.2 ps
   func   FF   setup +160.7 ps   hold -23.1 ps
   shift  SS   setup +384.8 ps   hold -14.2 ps
   shift  FF   setup +614.7 ps   hold -23.1 ps

The scan input path passes now that its buffer is at its pin. Every hold
miss is the lookup bus into ``u_tree1``.

Not run in this pass
--------------------

CI (``.ci/run`` with an empty home folder, in a clean checkout of commit
0906567) passed 14 of 14 checks in 18 min 9 s; the later commits change
only documents and the picture.

Not run: ``make signoff`` as one run, ``make views``, the top's B1 (its no-match
ECO on the routed top and the top's B1 sign-off) and a new tree B1
sign-off (the tree is still ``t2``, and its B1 route with the new library
is unchanged, 6 gates and no M1 change). The tree's spare check still
fails on one inverter beside the leaf select. The tree engine's constraints
let ``scan_in`` arrive at 0 ps after the mean, so its hold repair put a
371 ps delay cell on a scan input that the top reaches 400 ps late; this
is not changed.

Merge B1
--------

The merge's B1 ECO now routes in one session per round (``eco/b1_lib.tcl``,
commit in this pass). On the tenth pass's merge: 5 spare gates wired, 22
nets touched, 0 violations, 0 M1 changes, and ``signoff run
signoff/acl_merge_b1.toml --record`` gives SIGNOFF PASS with 29 checks,
setup +20.0 ps and hold +6.8 ps. Details are in the B1 document.
