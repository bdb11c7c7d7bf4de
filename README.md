# Plaster-ACL

Plaster-ACL is the ingress ACL classifier of one 400 Gb/s pipe of a switch
ASIC. It takes one 384-bit header vector per cycle of a 1.0 GHz clock, builds
a 144-bit key through a byte crossbar, searches four bit-selecting decision
trees at once, picks the best matching rule, reads its 128-bit action,
counts the packet and returns a 144-bit result exactly 16 cycles later. A
528-bit packet-body bus crosses the block through two register stages, and
an AHB-Lite slave on its own clock writes the tables and reads the 512
counters. It is built in the ASAP7 kit as three hardened levels: the top
`plaster_acl`, four tree engines `acl_tree` and one merge partition
`acl_merge`, with 46 SRAM macros.

![Top level after placement](runs/plaster_acl-small.png)

The design is **not signed off**. This revision holds the full RTL of all
three levels, its testbenches and model, the constraints and a flow that
places every level on its designed floorplan. Clock trees exist for the
partitions only. The merge partition is routed, streamed to GDS and
**signed off at its level: SIGNOFF PASS** (27 checks). The tree engine's
global route still leaves about 1,000 of overflow, and the top is not
routed. Every check that cannot pass yet stands in `signoff/pending`. The
RTL is not frozen.

## Targets and results

Every figure names the run that made it (the runs are listed in
`runs/README.rst`, all on 2026-12-21). Timing is at the slow corner (SS) with
5% OCV derates and the setup uncertainty, ideal clocks at placement and
propagated clocks after a clock tree, with placement parasitics. It rests on
the typical-only SRAM views, derated by 10%, so these figures are estimates. Runs
tree r7 and merge r7 were made at commit 43e4c22, tree r8 at a939412, top
place 5 at 0e623aa, the bench, mutant and coverage figures at 0e623aa, and
the merge's signed-off run from a rebuild at the commit that follows
3c443c9, in its own work folder (`build/flow-m3`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate | 1.0 G lookups/s | 1000 results per 1000 cycles | bench `+test=workload` |
| Latency, header to result | at most 20 cycles, fixed | 16, checked on every result | every bench run |
| Core clock at SS, placed | 1.0 ns | tree +15.4 ps, merge -6.0 ps, top +0.8 ps | tree r7, merge r7, top place 5 (runs/README.rst) |
| Core clock at SS, after the partitions' clock trees | 1.0 ns | tree +1.0 ps, merge -0.9 ps; top not yet | tree r7, merge r7 |
| Hold after the partitions' clock trees | 8 ps uncertainty | tree +15.0 ps, merge -7.4 ps | tree r7, merge r7 |
| Reserve on leaf select and merge compare | 200 ps | tree 241.6 ps, merge 321.3 ps | tree r7, merge r7 |
| SLVT share per level | at most 28% | tree 15.7%, merge 10.9%, top 12.2% | tree r7, merge r7, top place 5 |
| Starting utilization | 52% tree, 46% merge | 51.2%, 44.8% | `make check-acl_tree`, doc/floorplan.rst |
| Top outline | about 2:1, channels at most 12 um | 653.6 x 304.6 um core, 10.8 um channels | top place 5 |
| Placed cells | about 108,000 planned | about 77,400 (tree 11,862 x 4, merge 4,077, top 25,905) | same runs; R10 in doc/design_review.rst |
| Global route | no overflow | merge 0; tree 1,071 left at iteration 25 (r8); top not routed | runs/2026-12-21-acl_merge-signoff.rst, runs/2026-12-21-acl_tree-route.rst |
| Whole sign-off run | SIGNOFF PASS | merge SIGNOFF PASS (setup +3.7 ps at SS, hold +5.0 ps at FF); tree, top not run | runs/2026-12-21-acl_merge-signoff.rst |
| DRC, routed | no marker | merge 0 markers, 0 router violations | same |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 29, 18; tree 30, 19; merge 30, 19 | doc/verification.rst |
| Line and branch coverage | 90% | top 99.8%, 99.5%; tree 100%; merge 100% | `signoff --only coverage` |
| Static IR drop | 3% in all, 1.5% per level | merge 0.86% (estimate); tree, top not measured | runs/2026-12-21-acl_merge-signoff.rst |
| Spares | 2% of cell area, within 30 um | not placed | |
| I/O budgets, port skew | doc/constraints.rst | not timed with a clock tree at the top | |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the four SRAM masters |
| `tb/` | the system testbench and the partition benches |
| `model/` | the Python reference model, table builder and vector writer |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `constraints/` | SDC of every level, both modes |
| `flow/` | the flow library (`flow/lib`) and each level's setup, floorplan, power grid and clock files |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, interface specification, constraints, floorplans, verification and the review table |
| `runs/` | run records, layout pictures and report excerpts |
| `scripts/` | the project's own checks and the CI driver |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD with the
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys, Verilator,
Icarus Verilog, KLayout and Python 3.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the CI checks, about 20 minutes: model, function and mutants of every level, four-state reset check, the tree engine through placement with its floorplan, scan and early sign-off checks, and the constraints of the merge and the top on their netlists |
| `make place-acl_tree` | synthesis, floorplan and placement of one level (also `acl_merge`, `plaster_acl`) |
| `make cts-acl_tree`, `make views` | a partition's clock tree, and the partitions' abstracts for the top |
| `make check-acl_tree` | floorplan, scan and placement checks of a placed level |
| `make check-four-state`, `make check-scan-shift` | the project's own reset and scan shift simulations |
| `python3 model/make_cases.py` | rewrites the vectors in `tests/cases/` |
| `signoff run signoff/acl_tree.toml --only design,bench` | the testbench on the RTL |

Make `build/` a link to a folder outside the checkout before long runs; the
flow writes every stage's database there.

## Documents

Start with `doc/plan.rst` for the design and `doc/interface.rst` for what is
seen at the ports and registers. `doc/design_review.rst` keeps the review
findings with their tests.
