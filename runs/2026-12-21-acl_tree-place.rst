acl_tree: first placement
=========================

Three runs of ``make floorplan-acl_tree place-acl_tree`` (variant ``base``,
four threads, slow corner) brought the tree engine to a placed block that
passes ``make check-acl_tree``. Synthesis was the same in all three: 8426
cells and 1287 flops from Yosys in 37 s, with the adder map empty,
``SYNTH_ARGS = -noabc``, the ABC speed script and LVT, RVT and SLVT.

Supply grid split in two
------------------------

In the first floorplan the level-2 memory stood against the north edge in the
centre column, and the memory grid had M5 straps of its own. The power grid
check on the floorplan failed for both supplies::

   [ERROR PSM-0069] Check connectivity failed on VDD.
   violation type: Unconnected instance
           srcs: inst:slot\[2\].u_leaf_high.u_macro

All 19 VDD straps east of x = 132 um were unconnected, with the slot 2 and 3
leaf memories and the rows around them. The only horizontal supply metal in
the tree is the M1 and M2 rails, and the level-2 memory cut every north band
row from the north edge down to the leaf band. The rows of the centre column
below it ended 1 um short of the first strap of the east half. The memory
grid's own straps also stopped the core straps at each macro, which left
every memory an island of its own.

The memory grid now has only the M4 to M5 connection, so the core straps run
on over the memories, and the level-2 memory stands level with the leaf tops.
The north band rows then run unbroken across the block.

Macro off the core and open supplies
------------------------------------

The second run placed, and ``check_place.tcl`` failed::

   FAIL: macro slot\[3\].u_leaf_high.u_macro lies outside the core
   FAIL: supply pin place3687/VDD is not on a POWER net
   FAIL: 3162 more supply pins are open

The east half of each pair was placed from its pair's end rounded up to the
0.432 um grid, which put the last leaf 0.304 um past the core edge. It is now
placed from the end rounded down, so the last one is flush with the core.
The buffers of placement and repair had no supply connections, because the
stock flow calls ``global_connect`` only in its final report. A hook after
detailed placement now connects them.

Results
-------

==============================  =============  =============  =============
Figure                          Run 1          Run 2          Run 3
==============================  =============  =============  =============
Unconnected instances (VDD)     1651           0              0
Macros outside the core         0              1              0
Open supply pins                not checked    3172           0
Cells (no taps)                 not measured   10292          10304
SLVT share                      not measured   14.1%          14.1%
Utilization                     not measured   52.4%          52.4%
WNS at SS, ideal clocks         -14.5 ps       -9.9 ps        +4.9 ps
TNS                             -27.3 ps       -20.8 ps       0
==============================  =============  =============  =============

The worst path in every run is a ``tree_result`` output: clock to QN, the
inverter that QN needs, a buffer and the port buffer take 165 to 184 ps of
the 170 ps that the 800 ps output budget leaves. The change of WNS between
the runs comes from where the placer put the result registers, not from the
fixes. The worst register path in run 3 is the level-2 step into the leaf
address (``node_word_7[17]`` to ``slot[3].u_leaf_high.u_macro/addr_in[1]``),
880 ps with +40 ps of slack::

   node_word_7[17]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)       95.9
   place4144/Y (BUFx10_ASAP7_75t_L)          fanout 55  158.6
   ... 14 gates of bit select, prefix count and add ...
   place3184/Y (BUFx24_ASAP7_75t_L)                     858.9
   slot[3].u_leaf_high.u_macro/addr_in[1]               879.6
   slack (MET)                                           40.4

The reserved leaf select (slot registers to the result registers) has
+86.7 ps against its 800 ps bound. The run took 2 min 44 s from floorplan to
detailed placement.

The floorplan check was run on a copy of the settings with
``MAX_ROUTING_LAYER = M6`` (part of ``make test-checks``) and failed as it
must::

   FAIL: MAX_ROUTING_LAYER is M6, the specification's top layer is M5
   CHECK FAIL: 1 floorplan or scan problems in acl_tree

The placement check, given a copy of the SDC with ``tree_result*`` misspelt,
reported both queries and the 21 unconstrained outputs. ``make ci-place``
then ran from a fresh floorplan in 3 min 32 s and gave the same placed
database as run 3 (checksum 58db0ff0fb0f), so runs with a pinned thread
count repeat exactly.

ABC area script beside it
-------------------------

A side-by-side run (``VARIANT=area``, ``ABC_AREA=1``, the same floorplan
script) tried the stock ABC area script. It gave more cells and no better
timing, so the committed settings keep the speed script:

==============================  =============  =============
Figure                          Speed script   Area script
==============================  =============  =============
Cells after synthesis           8426           10171
Cells after placement           10304          11270
SLVT share after placement      14.1%          14.6%
WNS at SS, ideal clocks         +4.9 ps        -41.5 ps
Reserved leaf select slack      +86.7 ps       +63.7 ps
==============================  =============  =============

Its worst path is again a ``tree_result`` output (212 ps of 170 ps), with
the result registers placed further from the pins.

Not checked
-----------

The clocks are ideal and only the slow corner is loaded, so neither hold nor
clock skew is known. The SRAM clock pins are still on the register tree's
net. Nothing is routed, the static IR drop was not analysed, and the scan
chains were traced in the netlist but not flushed in simulation. The early
sign-off run passes its lock, placement, exceptions and constrained checks,
and fails ``sdc`` only because the partition's sign-off configuration has no
``[[timing.port]]`` entries.

Clock tree
----------

``make cts-acl_tree`` (four threads, 2 min 40 s) built the tree on the
placed block of run 3 and then repaired it at both corners, with the SDC read
again after the tree (``flow/acl_tree/clock.tcl``). The tree builder used
``BUFx24`` throughout: 173 clock buffers, of which 43 are delay buffers that
balance the ten gated branches against the memory clock pins. Repair found
14 setup endpoints and 1579 hold endpoints, and inserted 13 setup buffers and
281 hold buffers. The run was made before the buffer limit in
``clock.tcl`` was raised to 60%, and it did not reach the stock limit of 20%.

==============================  ==============
Figure after the tree           acl_tree
==============================  ==============
WNS at SS, propagated clocks    -181.3 ps
TNS                             -888.8 ps
Worst hold (both corners)       -19.9 ps
Setup skew (worst path)         271.9 ps
Hold buffers                    281
Cell area                       13892 um2 (53%)
==============================  ==============

The setup misses come from the skew between the clock gates and their
registers, and not from the logic. The gates sit near the root of the tree,
at 146 to 153 ps, while the registers they feed are at about 370 to 395 ps.
The worst path is a lookup input into the enable of ``u_gate_3``::

   750.0 1118.7 v input external delay
                  u_gate_3.u_icg/ENA (ICGx1_ASAP7_75t_R)     1228.4
   1000.0 clock clk, 145.6 clock network delay (propagated)
   -69.1 1046.5   library setup time
                            -181.9   slack (VIOLATED)

The input budget of 750 ps counts from the mean arrival at the registers
(368.7 ps), so an input that goes straight into a gate enable loses the
whole 223 ps of insertion below the gate. The next misses are the leaf
memory addresses of slot 0 (``addr_in[1]``, -101 ps), whose memory clock pins
are reached earlier than the level-2 register that drives them. The hold
misses left are the level-1 memory address (-19.9 ps) and two
``data_3`` bits of the lookup input register (-12 ps).

Not settled by this run: the gated branches need their gates cloned nearer
the leaves, or the tree built with less insertion below each gate, before
the block can close with propagated clocks. The RTL of the tree result
register has changed since this run (every result field is now reset), so
the tree must be run again from synthesis before its views are final.
