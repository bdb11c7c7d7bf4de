Fifteenth pass: the key crossbar's profile select decoded at the port register
==============================================================================

This pass removed the fourteenth pass's worst path, the key crossbar's
profile select, by an RTL change, spread the AHB slave's registers along
their pins, and took the top from synthesis through the global route stage
in the variant ``xb``. The partitions are the thirteenth pass's (both signed
off, recorded) and were not run again. Every stage ran by make target or the
same ORFS steps, not as one ``make signoff``.

Profile select
--------------

On the fourteenth pass's global route database ``header[17]`` drove 291
gate inputs through 9 placement buffers and ``header[16]`` 187 through 7,
and the crossbar missed setup by 117.31 ps there. The profile number now
goes through a decoder ahead of the header port register, and the port
stage keeps four one-hot copies (``profile_hot``, commit 1e5cdcb). Each
copy picks the selects of four or five key bytes, by an AND-OR of the four
profiles, instead of two levels of 2:1 muxes. The copies are kept apart in
synthesis and left to the placer.

=====================================  ==================  ==================
Figure                                 fourteenth (p6)     fifteenth (xb)
=====================================  ==================  ==================
crossbar region, synthesis             1,232.1 um2         1,307.6 um2
                                       9,608 cells         10,100 cells
placement, setup                       +2.8 ps             +0.7 ps
clock tree stage, setup                -58.5 ps            -22.9 ps
clock tree stage, TNS                  -2,807.0 ps         -22.9 ps
hold buffers at the clock tree stage   2,824               2,287
first global route, overflow           14                  0
end of the global route stage, setup   -117.31 ps          -64.02 ps
end of the global route stage, TNS     -4,693.1 ps         -194.6 ps
end of the global route stage, hold    +9.4 ps             +10.0 ps
slew pins at the end of the stage      87                  3
global route stage, 8 threads          108 min             53 min
=====================================  ==================  ==================

Placement ``xb`` also has the body and header registers on every other row
(commit f97bc43) and the AHB slave's 332 registers over 194 um of the AHB
pins' span instead of 65 um, on every other row. The congestion map of the
stage's route guides (``runs/plaster_acl-grt-congestion.png``) no longer
shows the west edge north of the crossbar band. The crossbar band itself
still reads up to 202% of M2 (x = 20 um, y = 141 um), as in earlier passes
that the detailed router finished, and the AHB registers a smaller red patch.

Scan inputs in func mode
------------------------

The five paths that still miss at the end of the stage all run from a scan
input on the south edge to a partition's scan pin::

   u_tree0/scan_in[1]    -64.02 ps
   u_tree2/scan_in[1]    -49.81 ps
   u_tree2/scan_in[0]    -33.74 ps
   u_merge/scan_in[1]    -26.27 ps
   u_tree0/scan_in[0]    -20.81 ps

The north row's trees are mirrored, so their scan pins face the north
region, and ``scan_in[1]`` reaches ``u_tree0`` through the clock channel
and then 137 um west, about 390 um through seven buffers::

   spare_c85_sdfhx1_11/CLK   645.1   reference register, at the mean
   scan_in[1]               1064.4   after the 400 ps input delay
   u_tree0/scan_in[1]       1414.3   (146 ps of it in wires)
   required                 1350.2   u_tree0/clk 1267.3, setup 113.0

The SDC times the scan inputs in func mode with 40% of the ``clk`` period,
because the partitions' abstracts time their scan pins whatever
``scan_en`` holds. The reference register is the one that sign-off's SDC
helper would choose on this database too (mean ``clk`` arrival 589.9 ps at
SS and 404.6 ps at FF, the register at 603.0 and 417.4 ps). These paths
were not repaired before detailed routing; their cause is the pin side of
the mirrored trees, which only a partition run can change.

Detailed routing and ECOs
-------------------------

The stage ended with no overflow and every functional path met, so the top
was routed in detail (12 threads, 48 minutes). The router reached 0
violations in its ninth iteration (19,026, 6,762, 5,845, 696, 51, 17, 12,
12, 0), and the mend step found none. On the extracted wires of the
finished database::

   setup  -47.30 ps  merge_port_data[79], the merge command bus (TNS -289.9 ps)
   hold   -15.08 ps  u_tree1/lookup_data[115] at FF
   slew   scan_out[9] 354.5 ps, scan_out[8] 354.2 ps (limit 320 ps)

The merge command bus crosses from the update engine beside the crossbar
band to the merge's north edge, about 530 um through 14 buffers, in one
cycle. It met with 29.8 ps to spare on the global routes. The clock ECO
made 115 threshold voltage swaps in the clock tree and left the port
registers within 49.7 ps of the mean of every ``clk`` register (540.1 ps
at SS), with both slacks unchanged. The swap-only timing ECO made 298
swaps, which took setup to +30.2 ps (TNS 0), and its 30 hold rounds met
the input registers' smaller misses but found no cell to slow on the
lookup bus bits into ``u_tree0`` and ``u_tree1``::

   Hold round 1: u_tree1/lookup_data[115] at -15.1 ps
   Hold round 2: u_tree0/lookup_data[115] at -14.1 ps
   ...
   worst slack max 30.20
   worst slack min -15.08

A second timing ECO on a copy of the database (``xbh``), with buffers and
resizing allowed (``ECO_SWAP_ONLY=0``), put in 17 hold buffers, but the
legalization after them moved 574 cells, so 1,147 nets went back to the
detailed router, which had 859 violations at 60% of its first pass when
the make target's 30 minute limit stopped it. Its database was not kept.

Sign-off
--------

Sign-off of the routed ``xb`` database (recorded, 25 checks pass)::

   FAIL  electrical   13 of 15 items passed
         fail pending/slew/func/SS: nothing fails under the pending row plaster_acl:electrical:slew/func/SS: remove the row
         fail pending/slew/func/TT: nothing fails under the pending row plaster_acl:electrical:slew/func/TT: remove the row
   FAIL  slack        32 of 36 items passed
         fail hold/func/TT: -0.007145 ns (at least 0), lookup_data[115]$_DFF_P_/QN to u_tree1/lookup_data[115]; 2 of 6838 endpoints miss, by 0.01333 ns in all
         fail hold/shift/TT: -0.007145 ns (at least 0), lookup_data[115]$_DFF_P_/QN to u_tree1/lookup_data[115]; 2 of 9881 endpoints miss, by 0.01333 ns in all
         fail hold/shift/FF: -0.015083 ns (at least 0), lookup_data[115]$_DFF_P_/QN to u_tree1/lookup_data[115]; 23 of 9881 endpoints miss, by 0.09373 ns in all
         fail hold/func/FF: -0.015083 ns (at least 0), lookup_data[115]$_DFF_P_/QN to u_tree1/lookup_data[115]; 23 of 6838 endpoints miss, by 0.09373 ns in all [open: ...]
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 176.86 ps (at most 60), spare_c45_sdfhx1_11/CLK; 4 of 3066 pins over
         fail slew/shift/TT: 176.86 ps (at most 60), spare_c45_sdfhx1_11/CLK; 4 of 3066 pins over
   FAIL  levels       0 of 2 items passed
         fail acl_tree: build/signoff/acl_tree/report.json says PASS, but changed since: rtl/acl_key_crossbar.v, rtl/plaster_acl.v
   SIGNOFF FAIL plaster_acl (not signed off): 25 passed; failed: slack, clocks, electrical, levels

Setup passes at every corner and in both modes (+23.3 ps at SS, on the
scan input path to ``u_tree0`` that missed by 64 ps at global route), and
so do the port budgets, port register skew (46.2 ps against 50 ps at SS),
slew and capacitance, static drop (1.157% on VDD and 1.162% on VSS against
the top's 1.5%), DRC, LVS, routing, equivalence, the gate-level bench and
mutants. The key crossbar has no slew miss left; the two pending rows for
its slew in the twelfth pass are removed.

The hold misses are the lookup bus bits into the west trees, whose lookup
pins face the lookup bus registers across the mouth of the middle channel.
On the global route stage's database, after its repair with 45 ps of hold
margin at the partition pins, these bits had at least +35.9 ps of hold
(``u_tree1/lookup_data[14]``); the routed and extracted database reads
about 50 ps less. The clock slew misses are four sinks of one clock net (18 sinks):
the stage-2 reset copies for ``u_tree3`` and ``u_merge`` and two spare flops,
set in the middle channel at x = 333 to 368 um, y = 124 to 133 um. The net
is driven by a ``BUFx16f`` that repair put in the north region at (371,
258) um, so it crosses ``u_tree2`` on the upper layers with no buffer.

The levels check failed because the partitions' sign-off reports are older
than the top's RTL change; both partitions were signed off again on their
unchanged databases (below).

Both partitions were signed off again on their thirteenth pass databases
(recorded, ``acl_tree`` and ``acl_merge`` SIGNOFF PASS, 28 checks each),
and the top's levels check then passed in a run of that check alone
(``--only levels``, not recorded).

The pending rows are now keyed by the items that failed
(``plaster_acl:slack:hold/func/FF``, ``hold/func/TT``, ``hold/shift/FF``,
``hold/shift/TT``, ``plaster_acl:clocks:slew/func/TT`` and
``slew/shift/TT``), and the two slew rows of the twelfth pass are removed.
A run of the four checks alone on the same database with these rows (not
recorded, ``--only slack,clocks,electrical,levels``) gives::

   PASS  electrical   13 of 13 items passed
   OPEN  slack        32 of 36 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  levels       2 of 2 items passed

In the recorded run above, the items of the same checks that had no row
of their own (hold at TT and in shift mode) failed it, while the keyed
``hold/func/FF`` row kept only its own item open.

Own checks
----------

=====================================  ==========================  =======
Check                                  Figure                      Verdict
=====================================  ==========================  =======
scan shift, 13 chains                  chains 10, 11, 12: 1,318,   pass
                                       1,362 and 354 flops
spares                                 every cell within reach     pass
B1 hooks                               reserved status bits        pass
SLVT share                             10.1% (3,112 of 30,785)     pass
outline ratio, widest channel          2.17, 10.8 um               pass
clk insertion at port registers, SS    554.8 ps (at most 300)      fail
hclk insertion at port registers, SS   255.8 ps (at most 300)      pass
flat timing, func SS                   setup -18.3 ps              fail
flat timing, func and shift FF         hold -15.2 ps               fail
flat timing, shift SS                  setup +219.7, hold +1.3 ps  pass
IR sum (top, worse partition)          VDD 2.012%, VSS 2.029%      pass
=====================================  ==========================  =======

The flat timing's setup miss is the func mode scan path from ``scan_in[1]``
into the first flop of ``u_tree0``'s chain 1, through a 221.8 ps hold delay
cell inside the tree, which the tree's abstract times more loosely than
the flat netlist: sign-off of the top passes the same path with +23.3 ps at
the tree's pin. A first run of the flat timing and the IR sum overlapped
the partitions' sign-off runs, which empty their folders, and was
discarded; the figures above are from a second run after them.

The A0 hand-off views of all three levels were written by ``make views
VIEW_REVISIONS=A0`` (12 views of the top, in 244 s).

What was not done
-----------------

- No ECO on the routed top repairs the hold misses. The swap-only ECO has
  no cell left to slow on those bits, and the full ECO did not finish in
  its time limit.
- The clock pin slew miss needs a clock tree change: the middle channel's
  registers should hang on the trees' taps there, not on a net from the
  north region.
- The func mode scan path into the north row's trees passes by 23.3 ps at
  sign-off and fails flat timing by 18.3 ps. The north row's mirrored trees
  bring their scan pins out on the north side, about 390 um of wire from
  the scan pins on the south edge.

A trial of the global route stage from the same clock tree database with
70 ps of hold margin at the partition pins (``xbm``,
``PARTITION_HOLD_MARGIN=70``, a setting that this pass adds to
``flow/plaster_acl/global_route_repair.tcl`` with 45 ps as before) ended
with the same setup (-64.02 ps, TNS -194.6 ps, on the scan input paths)
and +57.8 ps of hold on those bits instead of +35.9 ps. It was not routed
in detail.

Next steps, from these figures: raise the hold margin at the partition
pins in the global route stage's second repair by the 50 ps that the
routed database reads less than the global routes; hang the middle
channel's reset copies and spare flops on the trees' taps; and put the
tree engine's scan pins on its lookup edge, which faces the middle channel
in both rows.

Top B1
------

The top's B1 script stopped on its first run: every ``AO21x1`` spare near
the status word had the vias of its A2 and B tie-offs on one M2 track::

   ECO: spare_c53_ao21x1_7 skipped, A0 vias of pins A2 and B, 54 nm apart on one M2 track
   Error: b1_plaster_acl.tcl, 117 no usable AO21x1_ASAP7_75t_R spare near (387693.0, 294975.0)

The set term of each flop is now an ``AND2x2`` and an ``OR2x2`` (6 gates
in all, commit a9e7c9d). A second run at 4 threads needed about 30 minutes
a router pass with every A0 net fixed and was stopped; the third, at 10
threads, finished the 21 touched nets with 0 violations in its third pass
(158, 2, 0) and 0 M1 changes against A0.

Sign-off of the top's B1 (recorded, 26 checks pass, among them equivalence
with the B1 RTL, the frozen layers against A0, DRC, LVS and the gate-level
bench)::

   FAIL  slack        31 of 36 items passed
         fail setup/func/SS: -0.016591 ns (at least 0), u_merge/result_data[141] to u_status.status_transfer[2]$_SDFFE_PP0P_/D; 1 of 6841 endpoints miss, by 0.01659 ns in all
   FAIL  clocks       14 of 16 items passed
   FAIL  sdc          22 of 23 items passed
         fail output_delay/func: scan_out[0], scan_out[10], scan_out[11] and 10 more: [0, 0.01] ns against the mean clock arrival at SS (min at most 0, max at least 0.4)
   FAIL  levels       0 of 2 items passed
   SIGNOFF FAIL plaster_acl_b1 (not signed off): 26 passed; failed: slack, clocks, sdc, levels

The slack and clocks items other than the setup miss are A0's hold and
clock pin slew misses, which a metal-only change keeps. The setup miss is
the flag's own path from the lookup hit at the merge's pin through the
three spares, which came from three clusters up to 70 um apart, because
the nearer spares of those masters had crowded A0 vias or a pin reachable
on one M2 track::

   u_merge/result_data[141]           0.8833
   spare_c56_nor2x1_3/Y  (440, 290)   1.2280   slew 195.7 ps
   spare_c50_and2x2_5/Y  (370, 289)   1.3371
   spare_c52_or2x2_6/Y   (404, 256)   1.4324
   status_transfer[2]/D               1.4401   slack -16.6 ps

The sdc item failed because the B1 configuration still gave the scan
outputs the 0.4 ns func mode budget that A0's configuration had replaced
by 10 ps, as its SDC sets them; the B1 configuration now matches A0's. The
levels item failed on the tree's B1 sign-off, which fails (thirteenth
pass), and on both partitions' B1 reports being older than the top's RTL
change.

With the B1 configuration mended and the B1 rows keyed, a run of the slack,
clocks and sdc checks alone on the same database (not recorded) gives sdc
PASS and slack and clocks OPEN, with only the listed items open. The
merge's B1 was signed off again on its thirteenth pass database
(``acl_merge_b1`` SIGNOFF PASS, 29 checks, recorded), so of the top's B1
levels items only the tree's, whose B1 fails, stands.
