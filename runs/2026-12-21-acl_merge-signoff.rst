acl_merge: first routed block and whole sign-off runs
=====================================================

The merge partition is the first level through the whole flow. From the
clock tree database of run r7 (command register loaded through an enable,
scan-port multicycle), ``finish`` of the stock flow ran global and detailed
routing, fill and the GDS at eight threads in about nine minutes, and
``signoff run signoff/acl_merge.toml --record`` then judged it.

Global routing had no overflow on any layer (M6 17.6% used, M2 17.6%), and
detailed routing finished with no violation and no antenna fault. The GDS
merge stopped at first::

   [ERROR] LEF Cell 'fakeregfile_128x64' has no matching GDS/OAS cell. Cell will be empty.

The kit has no layout of its register file, so the merge now sets
``GDS_ALLOW_EMPTY = fake.*``.

Verdict
-------

The run ends ``SIGNOFF OPEN``: 26 checks pass, and only slack fails, which
stands in ``signoff/pending``::

   fail setup/func/SS: -0.001813 ns (at least 0), tree1_result[17] to tree1_11[17]$_DFF_P_/D
   fail hold/func/FF: -0.008762 ns (at least 0), tree3_result[17] to tree3_11[17]$_DFF_P_/D; 14 of 3461 endpoints miss

Both misses are on the tree-result inputs, from the port straight into the
input registers. The hold misses come from the minimum input delay of 0
against the propagated clock of those registers at the fast corner, and the
flow has no hold repair after routing yet. They are left for the ECO stage.

===========================  ================
Figure                       Value
===========================  ================
Setup slack, SS              -1.8 ps
Hold slack, FF               -8.8 ps
DRC markers (own)            0
Router violations            0
Static IR drop               0.84% (5.9 mV)
Power (estimate)             39.9 mW, 37.7 of it the SRAMs' fixed figures
Clock skew, insertion        46 ps, 244 ps at SS
Utilization                  50.8%
Placed cells                 6,351
Wire length                  57,755 um
===========================  ================

The power and the drop rest on the fixed SRAM figures of the specification
and on the typical-only SRAM views, so they are estimates. The first run
without ``--record`` listed every other pending row of the merge as holding
nothing, and those rows were removed.

Second budget and SIGNOFF PASS
------------------------------

Both misses sat on the tree-result inputs, whose budget is the project's
own. The top's route from the trees had over 300 ps to spare, so the merge
now takes 250 ps of the cycle for those inputs instead of 200 (input delay
750 ps), and their least input delay is 50 ps in both modes, since the path
starts at the tree's result register and passes the port buffers of both
blocks (doc/constraints.rst gives the derivation). A first try with the
least delay in func mode only met func but missed hold in shift mode by
34.8 ps on 80 inputs, because the flow repairs hold in func mode. With both
modes set, the block was rebuilt from synthesis in a separate work folder
(``build/flow-m3``, twelve threads) and judged with
``signoff run signoff/acl_merge.toml -D flow=build/flow-m3 --record``::

   SIGNOFF PASS acl_merge: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

===========================  ================  ================
Figure                       First run         Second budget
===========================  ================  ================
Setup slack, SS              -1.8 ps           +3.7 ps
Hold slack, FF               -8.8 ps           +5.0 ps
DRC markers, router          0, 0              0, 0
Static IR drop               0.84%             0.86%
Power (estimate)             39.9 mW           39.9 mW
Clock skew, insertion        46 ps, 244 ps     50 ps, 256 ps
Placed cells                 6,351             6,158
===========================  ================  ================

``runs/signoff.csv`` holds the figures of this run. The top was placed on
views of the merge from before this change; the views and the top have not
been rebuilt since.
