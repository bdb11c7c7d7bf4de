Plaster-ACL timing constraints
==============================

Each level has one SDC file that serves both of its modes:
``constraints/plaster_acl.sdc`` for the top, ``constraints/acl_tree.sdc`` for
the tree engine and ``constraints/acl_merge.sdc`` for the merge partition.
The files are in ps and fF, the units of the ASAP7 Liberty. The mode comes
from the Tcl variable ``SIGNOFF_MODE``, or else from the environment variable
of that name, and is ``func`` when neither is set, as in the flow.

Clocks and modes
----------------

=======  ========  ========  ===========  ==========  ========
Mode     Clock     Period    Setup unc.   Hold unc.   Levels
=======  ========  ========  ===========  ==========  ========
func     ``clk``   1000 ps   30 ps        8 ps        all
func     ``hclk``  2500 ps   75 ps        8 ps        top only
shift    ``clk``   10000 ps  30 ps        8 ps        all
shift    ``hclk``  10000 ps  30 ps        8 ps        top only
=======  ========  ========  ===========  ==========  ========

The partitions see ``clk`` only, on their own ``clk`` port. Sign-off holds
``scan_en`` at 0 in func mode by case analysis and times it as an input in
shift mode. The flow leaves it free in func mode, so that it also repairs
hold on the shift paths (QN to SI), which a case value would hide, as
described under "Scan ports at the top".

Every level derates cells and nets by 5% (0.95 early, 1.05 late). The
fakeram and fakeregfile views are typical only, so their Liberty cells take
10% instead, set on the Liberty cells by ``set_timing_derate -cell_delay``.

Port delays
-----------

Every port delay counts from the mean clock arrival at the level's
registers. The SDC sources the sign-off procedures and passes
``[at_mean_arrival clk]`` to each ``set_input_delay`` and
``set_output_delay``. Before the clock tree is built this gives ``-clock
clk``. Once the tree is built it adds a reference pin, so you must source the
SDC again between clock tree synthesis and timing repair, after setting
``::clock_tree_built`` to 1. Every port is driven by ``BUFx4_ASAP7_75t_R``
and loaded with 5 fF, and every delay has ``-min 0``.

Top-level budgets
~~~~~~~~~~~~~~~~~

The budgets of the functional ports are the specification's and are
locked. The specification leaves the scan ports open in func mode, so their
budgets are the project's own.

==================================================  =====  ========  ==========  ===========
Ports                                               Mode   Clock     Input (ps)  Output (ps)
==================================================  =====  ========  ==========  ===========
``hdr_valid``, ``hdr_vec``                          func   ``clk``   450
``res_valid``, ``res_data``                         func   ``clk``               450
``body_in``                                         func   ``clk``   550
``body_out``                                        func   ``clk``               550
``ahb_*``                                           func   ``hclk``  1100        1000
``scan_en``, ``scan_in[11:0]``, ``scan_out[11:0]``  func   ``clk``   400         10
``scan_in[12]``, ``scan_out[12]``                   func   ``hclk``  400         10
every port but the resets                           shift  own       4000        4000
==================================================  =====  ========  ==========  ===========

``rst_n`` and ``hresetn`` carry an input delay of 0 on their own clock in
both modes, so that no input is left without one, and are bounded as
described under crossings below. The specification's limits give them an
entry of 0% of the period in shift mode, ahead of the 40% for every other
port, since they reach only the reset synchronisers.

Partition budgets
~~~~~~~~~~~~~~~~~

A path that crosses a partition edge is split between the partition and the
top. The split follows the top-level plan: the lookup and side buses leave
one register in the top's west column and run up to about 560 um, to the
merge, the tree results cross the top to the merge, and the merge result goes to the
top's result port register near the east edge. With 1000 ps and 30 ps of
setup uncertainty, the budgets are:

==============================  ===  ==========  ===========  =========================
Partition ports                 Dir  Outside     Inside       Path inside the partition
==============================  ===  ==========  ===========  =========================
tree ``lookup_*``, ``rst_n``,   in   750 ps      250 ps       input buffer, tree number
``tree_id``                                                   compare, edge-3 register
                                                              and clock gate enable
tree ``tree_result``            out  800 ps      200 ps       edge-10 register, QN
                                                              inverter, port buffer
merge ``tree*_result``          in   750 ps      250 ps       valid and hit AND into
                                                              the edge-11 registers
merge ``side_*``, command       in   750 ps      250 ps       edge-3 side bus and the
port, ``rst_n``                                               command registers
merge ``result_*``,             out  700 ps      300 ps       edge-15 result register
``command_done``, ``read_*``                                  to the east edge
``scan_*`` (both)               in   400 ps      600 ps       scan input to SI
``scan_out*`` (both)            out  700 ps      300 ps       last QN to the scan output
==============================  ===  ==========  ===========  =========================

A tree result path is 200 ps inside the tree, at most 550 ps across the
top and 250 ps inside the merge. The tree's output delay of 800 ps leaves
the top and the merge 800 ps together, and the merge's input delay of 750 ps
gives it 50 ps more than the tree takes, because the top's route from the
trees had over 300 ps to spare at placement while the merge's input
registers missed setup by 1.8 ps on its first routed run. The tree results
also have a least input delay of 50 ps at the merge, in both modes: the path
starts at the tree result register's clock to output and passes the port
buffers of both blocks, which take more than that at the fast corner. With a
least delay of 0 the merge's input registers missed hold by 8.8 ps, and the
top's flat hold check covers the whole path. The lookup bus, ``rst_n`` and
the tree number have the same least delay of 50 ps at the tree, in both
modes, for the same reason: each starts at a top register's clock to
output and passes its repeaters and the tree's port buffer. With a least
delay of 0 the tree's input registers missed hold by 28.5 ps after the clock
tree (run r11), and repair could not add delay on the lookup nets, which
also feed the command decode with 12.5 ps of setup to spare. The merge's
side bus, command port and ``rst_n`` start at top registers as well and
have the same least delay. With 0 the routed merge missed hold by 1.2 ps at
the fast corner on ``command_valid`` after two timing ECOs (first full
pass). The lookup bus and the side bus come from the same
top register at edge 2, so the tree and the merge both give the top 750 ps
for that wire. ``rst_n`` of a partition is a synchronous input from the
top's reset fanout pipeline and is budgeted like the bus beside it. In shift
mode every partition port is 40% of the 10 ns period, as at the top.

The scan budgets are single-cycle inside each partition. A partition's scan
output keeps 300 ps for the path from its last chain flop and leaves 700 ps
to the top, whose own scan outputs have all but 10 ps of the cycle in func
mode.

In their first placement the partitions met these budgets at ideal clocks
with a margin of +4.9 ps on ``tree_result`` (QN, inverter, one buffer and the
port buffer take 165 ps of the 170 ps), +43.6 ps on the lookup inputs and
+11.2 ps on ``result_data``. The tree result is the tightest, so a tree with more logic
after its result register would need the top to give it more than 200 ps.

Reserves
--------

The B1 metal revision masks each hit ahead of the priority compare with a
majority gate fed by the class bits and their NOR, which puts two gates in
front of the compare, and a metal change can't resize the logic around them.
The paths through the compare stage are therefore bounded at 800 ps, which
keeps 200 ps of the cycle for those gates:

===========  ====================================  =================================
Level        From                                  To
===========  ====================================  =================================
acl_tree     slot registers ``match_10``,          result registers ``hit_11``,
             ``class_10``, ``priority_10``,        ``class_11``, ``priority_11``,
             ``action_10``                         ``action_11``
acl_merge    ``tree0_12`` to ``tree3_12``          ``winner_*_13``
===========  ====================================  =================================

The bound is a ``set_max_delay 800`` in the func mode of each partition SDC.
The top's own compare path does not exist, because both compares are inside
the partitions.

Leaf memory write data
----------------------

Every fakeram input needs 50 ps of hold at every corner. The write data of
the eight leaf memories (two 128-bit halves in each of the four slots) come
straight from registers. In run r8 the clock tree left the memories about
50 ps later than those registers at the fast corner, and hold repair added
4,746 buffers to a tree engine of 17,147 cells, most of them in the compare
channels, which then overflowed at global route. Two measures cut that
count.

The leaf memories are clocked behind a clock gate of their own in each slot
(``u_gate_leaf``, open when stage 8 holds a lookup or a command), and the
node memories behind the gates of the stage that takes their address
(``clock_4`` and ``clock_6``). The registers that drive the leaf memories,
the slot's row address register and the stage-8 data register, are gated
in the same way. The memories and their registers then sit on the same kind
of clock branch at every corner.

The tree SDC also removes the hold check from the rule staging registers to
the low leaf memories, in both modes:

.. code-block:: tcl

   set_false_path -hold \
       -from [get_cells -hier *u_slot/staging*] \
       -to [get_pins -hier *u_leaf_low.u_macro/wd_in*]

The waiver holds because a staging register never changes on an edge at
which its memory takes write data:

- The staging register's clock gate opens only for a ``RULE_LOW`` command in
  stage 8 or for the local reset.
- The leaf memory gate of the same slot is held shut whenever the staging
  gate is open, so the memories are not clocked on such an edge at all. A
  ``RULE_HIGH`` command in stage 8 that meets the first edge of a reset is
  therefore dropped. The interface specification allows it, because a core
  reset may or may not carry out a posted command.

``make check-staging-proof`` proves this with the Yosys SAT solver from any
register state, for each of the four slots, and CI runs it. The proof fails
on RTL in which the leaf memory gate ignores the staging gate
(``make test-staging-proof``). In shift mode the memories write whatever
the chains leave on their inputs and hold nothing that a test needs, so the
waiver costs nothing there either.

The high half of each rule comes from the stage-8 data bus, which changes
on the next lookup, so its hold check stays and is repaired.

Scan ports at the top
---------------------

Sign-off holds ``scan_en`` at 0 in func mode by case analysis, so func mode
times the functional paths alone. No scan flop then selects its SI pin, and
every clock gate follows its functional enable. The port registers of func
mode are the interface registers, and the port register skew check binds
them only. In shift mode ``scan_en`` is an input like the other scan ports,
timed at 40% of the 10 ns period for setup, with hold, so its transitions
to every SE pin and clock gate test enable are checked there.

In func mode the scan inputs keep their 400 ps budget. The scan outputs get
all but 10 ps of the cycle (an external delay of 10 ps), because they carry
data only in shift mode and the chains of the north tree row reach the south
edge through the clock channel. The specification leaves these budgets open.

The flow's SDC, read without ``SIGNOFF_MODE``, leaves ``scan_en`` free in
func mode, so that hold repair also sees the shift paths, and gives the paths
from ``scan_en`` ten cycles for setup with hold on the same edge:

.. code-block:: tcl

   set_multicycle_path 10 -setup -end -from [get_ports scan_en]
   set_multicycle_path 9 -hold -end -from [get_ports scan_en]

Sign-off never reads these lines. They only keep the flow from buffering
the ``scan_en`` net, which reaches every scan flop and clock gate of the
three levels, for a single cycle that no mode asks of it. The scan inputs
get no such relief at the top, because sign-off times them in func mode
into the partitions' scan pins, whose views time them whatever ``scan_en``
holds. With the relief the flow never repaired the 400 um from the south
edge to the north tree row, and ``scan_in[5]`` missed by 199.2 ps in the
sixth pass. The partitions' SDCs still give both ports the relief, since
their scan inputs reach the first flop of a chain within the block.

Chain 12 runs through the ``hclk`` registers, so ``scan_in[12]`` and
``scan_out[12]`` are budgeted on ``hclk`` and the other scan ports on
``clk``. Budgeted on ``clk``, chain 12 was timed against the wrong clock and
missed by 438 ps at ``scan_out[12]``.

Constant result bits
--------------------

The merge drives ``result_data[143:142]`` to zero, as the result format
requires, and its abstract has no arc for a constant output. The result port
registers of ``res_data[143:142]`` would then have no arrival and show as
unconstrained endpoints. The top SDC holds ``u_merge/result_data[142]`` and
``u_merge/result_data[143]`` at 0 by case analysis in both modes, and the
merge's sign-off configuration allows the two constant outputs for the same
reason.

Crossings and resets at the top
-------------------------------

``clk`` and ``hclk`` are asynchronous, and no clock groups are set between
them. Every path from the registers of one clock to the registers of the
other is bounded by ``set_max_delay 1000 -ignore_clock_latency`` and has its
hold check removed by ``set_false_path -hold`` on the same start and end
points. The bound of 1 ns is the locked limit for crossings and asynchronous
inputs.

The SDC finds the start and end points in the netlist. The endpoints are the
data pins of the other clock's registers that the first clock's registers
reach. They are the first stages of the ``u_sync_*`` synchronisers and the
held words that their handshakes qualify: the command word and data, the
counter snapshot, the status copy and the status word that the clears reach. The start points are the registers of the
first clock in their fan-in. OpenSTA has no ``all_fanout`` command, so the
SDC calls its search functions ``sta::find_fanout_pins`` and
``sta::find_fanin_pins`` directly.

``rst_n`` and ``hresetn`` reach only the preset pins of the
``acl_reset_sync`` instances (``u_reset_sync_*``). The paths from each port
to those pins are bounded in the same way.

Checking the constraints
------------------------

``make check-acl_tree`` and ``make check-acl_merge`` read the committed SDC
on the placed block and fail when any query in it matches nothing, and when
``check_setup`` reports an unconstrained endpoint, a port without a delay, an
unclocked register, a loop or a generated clock problem. The same targets
check the macros and the supply grid, and then the floorplan and scan
targets.

The sign-off command can judge the SDC before routing:

.. code-block:: sh

   signoff run signoff/acl_tree.toml --early build/flow/results/asap7/acl_tree/base/3_place.odb

It judges every port delay against a ``[[timing.port]]`` entry. The locked
partition limits hold none, and the locked top limits none for the scan
ports in func mode. The sign-off configuration of each partition must
therefore list the partition budgets above, with the driver and load of the
top, and the top's configuration must list its scan ports (inputs at
400 ps, outputs at 10 ps), or the ``sdc`` check fails for those ports.
