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
