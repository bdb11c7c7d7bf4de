Fourteenth pass: the top's placement on the RTL with the reset repair
=====================================================================

This pass found the cause of the west edge overflow that stopped the
thirteenth pass's top at global route, set the update engine, the AHB slave
and the merge port registers by hand, added a register to the merge's done
flag, and laid the top out again. The partitions are the thirteenth pass's
(both signed off, recorded) and were not run again. Every stage ran by make
target or the same ORFS steps, not as one ``make signoff``.

West edge overflow
------------------

The congestion report of the thirteenth pass's run 2 lists its boxes at x
= 2 to 10 um, beside the header and body pins. On its clock tree database
974 delay cells (``HB4xp67``) stood in x < 6 um, two on nearly every header
and body input (490 before ``body_data1``, about 400 before ``header``).
The inputs' hold was repaired against a reference register whose early
arrival stood 95 ps before the mean clock arrival at FF::

   Startpoint: hdr_vec[33] (input port clocked by clk)
   Endpoint: header[33]$_DFF_P_
     433.9  433.9   clock network delay (propagated)      reference register
     518.0  518.0   clock network delay (propagated)      header[33]
   mean_clock_arrival clk: 529.2 ps (FF), 702.4 ps (SS)

The clock tree stage read the SDC, and so chose the reference register,
before it put pad buffers ahead of the key profile gates, which move the
432 profile registers and with them the mean. That run needed 22 pads a
gate (enable slack -420.9 ps). ``flow/plaster_acl/clock.tcl`` now reads the
SDC after the gate pads. On the same placement the hold buffers went from
3,013 to 2,030. The rest of the two delay cells an input is explained under
"Global route" below.

The 22 pads came from the update engine, which the placer had drawn beside
the merge, 540 um from the header valid register whose value its decode
needs in the same cycle. The decode crossed the die twice::

   u_update_engine.command_kind[3]   (553, 168)
   _15875_ NAND2                     (16, 227)    beside header_valid
   _26372_ OR5                       (269, 306)
   u_update_engine.command_ack_c     (565, 172)
   slack -418.6 ps at SS (clock tree stage)

Placement trials
----------------

Each fix moved the worst path to the next block that the placer had split
between the west column and the merge. The run table names the trials p1 to
p6 from the second row of the table below on (p4 on both rows of the same
placement). Figures are the placement stage's worst setup slack with ideal
clocks, after its repair, and the clock tree stage's:

=================================================  ===========  ==========
Registers set by hand (``place.tcl``)              placement    clock tree
=================================================  ===========  ==========
none (thirteenth pass, run 2)                      not kept     -416.6 ps
engine handshake (12 registers)                    -222.2 ps    stopped
engine handshake and merge command (32)            -340.9 ps    -353.3 ps
every engine register but the snapshot (174)       -224.9 ps    -273.9 ps
and the AHB slave (337)                            -68.6 ps     -702.6 ps
same placement, trunk clone folded                 -68.6 ps     -339.8 ps
and the merge done register (RTL)                  -198.9 ps    -128.5 ps
and the merge port registers by the merge          +2.8 ps      -58.5 ps
=================================================  ===========  ==========

The clock tree figure of -702.6 ps came from the clock stage, not the
placement. Setup repair had cloned the north east tap's
trunk buffer (``clone_1_clk_trunk_north_east``), the clone's registers hung
from the trunk ahead of that tap, and the balance padded that trunk buffer
by 343 ps, which made the east column, the merge and the north east tap
late by as much. The clock stage now folds such clones back into their
trunk buffer and keeps repair away from the trunk and pad buffers. Once the
update engine was set, the north west tap had no register left nearest to
it, and the trunk script stopped on a division by zero (the row marked
stopped). Such a tap now takes the register nearest to it.

The merge's done flag leaves the merge 440 ps after its clock pin, and with
the engine beside the key crossbar it crossed the die in one cycle (-340 ps
at the clock tree stage). It now passes a register of the top
(``merge_done_port``), as the merge command does, and the engine finishes a
merge command one cycle later. That register and the merge command port
registers are set along the merge's north edge, beside the pins they serve.

Global route
------------

The last placement (every engine, AHB slave and merge port register set,
with the merge done register) went through the global route stage, 108
minutes at 8 threads. It ran on the flow and RTL of commit 4355dc6, whose
clock stage change (the trunk clone fold) was on disk for trials p5 and p6
before it was committed::

   first route          overflow 14 (13 boxes, x 2 to 10 um, y 211 to 247 um)
   stage repair         setup -32.5 ps (2 endpoints), hold +3.7 ps
   stage full route     overflow 0 after 21 extra iterations; its last
                        congestion report lists 59 boxes, all at x 7 to 11
                        um, y 215 to 247 um
   second repair        slew pins 276 -> 22, then setup -48.7 ps
   end of the stage     setup -117.31 ps (TNS -4,693.1 ps), hold +9.4 ps,
                        87 slew pins; both incremental routes of the second
                        repair end with GRT-0115 (congestion), whose size
                        the stage does not report

Against the thirteenth pass's run 2 (overflow 114 and setup -376.8 ps at
the end of the stage) both are much better, but neither meets the rule for
starting detailed routing, and the top was not routed in detail.

The worst path at the end of the stage is the key crossbar's profile
select. ``header[17]`` drives about 430 mux inputs through placement
buffers, and on the global routes one of them reads 387 ps of input slew
and the NAND2 after the first mux level 369 ps::

   header[17]$_DFF_P_/QN        616.0 ->  677.7
   place24127/A  (BUFx5)        slew 387.4, wire 128.4 ps
   _18251_/Y     (NAND2x2)      18 loads, 65.0 fF, slew 369.4 ps
   lookup_data[105]$_DFF_P_/D   1658.6, slack -117.31 ps

The congestion lies where the body input registers and their delay cells
stand (picture ``runs/plaster_acl-grt-congestion.png``, drawn from the
stage's route guides by ``scripts/congestion_map.py``: red at the west edge
north of the crossbar band, in the crossbar band itself, at the AHB
registers on the north edge and along the merge's north edge). The clock
tree stage still put two delay cells on nearly every header and body input
(1,051 before ``body_data1`` and 768 before ``header`` within 14 um of the
west edge): the reference register is a header register near the mean, and
the other port registers of the west column are clocked up to about 30 ps
after it at FF, which with the 10 ps hold margin asks for a second cell.

A trial from the same placement with the west column's tap 20 ps earlier
(``WEST_TAP_OFFSET=-20``, clock tree stage only) moved the mean with it
(542.9 to 532.6 ps at SS) and left the delay cells almost as they were
(2,748 against 2,824), though setup at the stage improved (-58.5 to -43.8
ps, TNS -2,807.0 to -923.6 ps). Its hold paths show why::

   hdr_vec[33] to header[33], FF
     334.8   reference register (header[226]), input delay 0
     347.9   after the input buffer
     388.6   clock at header[33]
     391.5   required (8 ps uncertainty, -5.2 ps library hold)
   mean clk arrival at FF 362.9 ps

The reference register's clock arrival is the mean at FF when it is taken
midway between early and late, as the SDC's reference choice takes it (a
check in the clock stage read 0.2 ps). The 54 ps between the reference and
``header[33]`` above is about 36 ps of 5% OCV derates on some 360 ps of
clock insertion and about 18 ps of skew: the input delay counts from the
reference register's early arrival and the hold check from the input
register's late arrival, and a reference pin gets no clock reconvergence
credit for the trunk that both share (0.0 ps in the report). Sign-off
applies the same derates, so the second delay cell is what sign-off asks
for too. A first reading of these figures took the 28 ps for a difference
between the flow's two-corner reference and sign-off's one-corner
reference, and the commit message of 4355dc6 says so; the check above
showed it is not.

Next steps, from these figures:

- Run the global route stage on the placement with the port registers on
  every other row, which had no overflow in a global route alone.

- Buffer the crossbar's two select bits by hand (a register copy of
  ``header[16]`` and ``header[17]`` for each quarter of the profile bits, or
  a fixed buffer tree), so that the second repair's hold buffers no longer
  leave its nets over the slew limit. On the stage's database
  ``header[17]`` drives 291 gate inputs through 9 buffers and
  ``header[16]`` 187 through 7, spread over 35 by 74 um of the crossbar
  band.
- Spread the AHB slave's registers over the whole span of the AHB pins.

Port registers on every other row
---------------------------------

The body registers were set four a row, every other site, from the south
end of their strip, so the 528 of each column took only the first 36 um of
its 95, where the congestion lay. A trial (``rows2``) set the body and
header registers on every other row as well, placed again from the same
floorplan and built its clock tree. A global route alone (the stage's
layer adjustments, 30 congestion iterations) then compares it with p6's
clock tree database:

=========================  ================  ================
Figure                     p6                rows2
=========================  ================  ================
placement, setup           +2.8 ps           -0.3 ps
clock tree stage, setup    -58.5 ps          -89.8 ps
clock tree stage, TNS      -2,807.0 ps       -124.1 ps
hold buffers               2,824             2,636
global route overflow      25 (4 threads)    0 (8 threads)
global route usage         1,708,063         1,546,392
=========================  ================  ================

The worst path of ``rows2`` at the clock tree stage is a scan link into a
spare flop (``spare_c32_sdfhx1_11/SI``, 3 endpoints in all). Every other
row is now the flow's setting (``flow/plaster_acl/place.tcl``). It has not
been through the global route stage or detailed routing.

Function
--------

The RTL change of this pass (the merge done register) and the new system
test ``overlap_reset`` passed sign-off's function checks on the top::

   signoff run signoff/plaster_acl.toml --only lock,design,bench,mutants,coverage
   PASS  bench        14 of 14 items passed
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PARTIAL plaster_acl (not signed off): 5 passed

The four-state check passes, and the B1 testbenches pass on the B1 RTL
(``make b1-bench``). ``overlap_reset`` fails on an RTL copy in which the
delayed AHB reset also clears the host half's core reset synchroniser::

   BENCH FAIL: header taken 37 cycles after rst_n rose gave no result (limit 37) [test overlap_reset, 3017.500 ns, clk edge 3018]

``core_reset`` and ``ahb_reset`` pass that copy.

Not run in this pass
--------------------

The top was not routed in detail, so no top sign-off in either mode, no
top own checks, no flat timing, no IR sum and no top B1 ECO ran on the
current RTL. The partitions were not run again. No views (``make views``)
and no v1.0 tag.
