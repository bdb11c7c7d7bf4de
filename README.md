# Plaster-ACL

Plaster-ACL is the ingress ACL classifier of one 400 Gb/s pipe of a switch
ASIC. It takes one 384-bit header vector per cycle of a 1.0 GHz clock, builds
a 144-bit key through a byte crossbar, searches four bit-selecting decision
trees at once, picks the best matching rule, reads its 128-bit action,
counts the packet and returns a 144-bit result exactly 17 cycles later. A
528-bit packet-body bus crosses the block through two register stages, and
an AHB-Lite slave on its own clock writes the tables and reads the 512
counters. It is built in the ASAP7 kit as three hardened levels: the top
`plaster_acl`, four tree engines `acl_tree` and one merge partition
`acl_merge`, with 46 SRAM macros.

![Top level after placement](runs/plaster_acl-small.png)

The design is **not signed off**. No `make signoff` has run since the
fourth pass (record "Fourth full pass", commit 39f0723, resumed at
1460862). The fifth to eighth passes were run by stages with the same make
targets (records "Closure by class: fifth pass, run by stages", "Sixth
pass: tree repaired on its global routes, top routed clean", "Seventh
pass: router mend, the top on the tree's global-route views" and "Eighth
pass: spare chains, scan order and the level-2 corner"):

- `acl_merge`: **SIGNOFF PASS** (28 checks, recorded), eighth pass run
  `m9`, flow of commit 7bc6f41, with the spare cells chained so that every
  spare pin has its via in A0 and a NAND4 in the compare cluster for B1:
  setup +12.2 ps, hold +7.1 ps, compare stage reserve 248.9 ps (record
  "Eighth pass: spare chains, scan order and the level-2 corner").
- `acl_tree`: the seventh pass routes the sixth pass's tree (variant
  `t11`, flow of commit af81621) with its router capped at 24 iterations,
  where it again stood at 15 violations. The new mend step took them to 3
  in its first round and 5 in its second, all at the level-2 memory's pin
  corner, and failed, as it must. Its sign-off on the capped route
  (SIGNOFF FAIL, recorded) fails routing, DRC and LVS on those violations
  (3 shorts) and leaves slack, clocks and electrical open: setup -98.4 ps
  at SS (the level-1 memory's address, 45 endpoints), hold +0.6 ps at FF,
  port register skew 66.6 ps (one of 172 registers), spare flop clock slew
  230.2 ps, 81 pins over the slew limit. Function, equivalence, gate-level
  simulation, mutants, coverage, crossings, power and IR drop (0.77%,
  estimate) pass. The fifth pass's tree had setup -833.5 ps and hold
  -39.3 ps. The eighth pass tried scan chains stitched by clock gate
  group and a placement keep-out at that corner. Both made routing worse
  (3,253 router violations after nine iterations against 588; a global
  route that failed in its repair) and were dropped. The corner holds 629
  hold buffers, and the skew between the key pipeline's clock gates that
  they repair is the next cause to fix.
- `plaster_acl`: placed and routed again in the seventh pass (flow of
  commit d38441e) on the tree's global-route views, 0 router violations in
  12 iterations, then balanced by the clock ECO on its routed wires
  (commit af81621, 22 pads taken out) and signed off on the routed views
  of the seventh pass's tree (SIGNOFF FAIL, recorded). DRC fails on 6
  M4.S.1 markers, which are the tree's own (acl_tree:drc) seen in the flat
  layout. Open: setup -132.1 ps at SS (the lookup bus into `u_tree2`, 204
  endpoints), hold -32.2 ps at FF (`scan_in[2]` into `u_tree1`) and
  -5.8 ps at SS (the core reset into `u_tree2`), port register skew
  62.9 ps at SS (101.1 ps in the sixth pass), spare flop clock slew
  123.9 ps (186.0 ps), 335 pins over the slew limit and 11 over the
  capacitance limit, and the levels item for the tree. Routing, LVS, IR
  drop (0.90%, estimate), function, equivalence and crossings pass. The
  top takes no timing repair on its routed database yet.
- B1: the merge's first spare-cell ECO gave a netlist that passes
  equivalence with the B1 RTL, with no cell added or moved, but it failed
  the frozen M1 item on new V1 vias to the spare outputs, kept one router
  short, and needed 31 gates counting copies against 30 (record "B1:
  spare-cell ECO of the partitions"). A0's spares are now chained, which
  gives every spare pin its via, and the merge's ECO on the new merge
  (run `m9`) wires 5 gates with its NAND4 spare (29 counting copies),
  routes clean and passes equivalence, but the frozen M1 item still finds
  22 new VIA12 on the nets that reach spare pins. The tree's and the top's B1 databases do not exist yet.

Every miss stands in `signoff/pending` with its figure and cause.

**RTL freeze:** the RTL was frozen at commit a5401e1. The leaf row address
stage (commit e16c3d5) was added after it, with its reason in the fourth
pass's routed timing and the review rows L1 to L9 in `doc/design_review.rst`.

## Targets and results

Every figure names the run that made it (runs are listed in
`runs/README.rst`, on 2026-12-21 and 2026-12-22). Timing is at the slow corner (SS)
with 5% OCV derates and the setup uncertainty. It rests on the typical-only
SRAM views, derated by 10%, so these figures are estimates. "Pass 4" is the
fourth `make signoff` run, at commit 39f0723 and resumed at 1460862 (record
"Fourth full pass"), "pass 3" the third, at commit 35ed777 (record "Second
and third full passes"), and "first pass" the run of the record "First full
pass". The merge and the tree engine gave the same figures in passes 3 and 4.
"Pass 5 stages" is the run by stages of the record "Closure by class: fifth
pass, run by stages", "pass 6 stages" that of the record "Sixth pass:
tree repaired on its global routes, top routed clean" and "pass 7 stages"
that of the record "Seventh pass: router mend, the top on the tree's
global-route views", each figure with the commit of its flow. Figures of
pass 7 come from the flow's own final report, not from a sign-off run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate | 1.0 G lookups/s | 1000 results per 1000 cycles | bench `+test=workload` |
| Latency, header to result | at most 20 cycles, fixed | 17, checked on every result | every bench run |
| Core clock at SS, routed | 1.0 ns | merge +16.7 ps (pass 5 stages, d691360), +12.2 ps (pass 8 stages, m9, 7bc6f41); tree -833.5 ps (pass 5 stages, a6838c0), -98.4 ps (pass 7 stages, af81621, sign-off on the capped route), -88.6 ps against the leaf select's 800 ps bound at global route (pass 6 stages, b2583a7); top -199.2 ps (pass 6 stages, d0da8e2, on the pass 5 tree views); top -132.1 ps (pass 7 stages, d38441e, sign-off after the clock ECO) | sign-off, flow |
| Hold, routed | 8 ps uncertainty | merge +12.2 ps (pass 5 stages), +7.1 ps (pass 8 stages, m9); tree -39.3 ps (pass 5 stages), +0.6 ps (pass 7 stages, sign-off), +2.0 ps at global route (pass 6 stages); top -72.6 ps (pass 6 stages); top -32.2 ps (pass 7 stages, sign-off) | sign-off, flow |
| Reserve on leaf select and merge compare | 200 ps | merge 279.3 ps (pass 4), 248.9 ps (pass 8 stages, m9), tree -15.1 ps (pass 5 stages), 123.0 ps (pass 7 stages, capped route) | own check, routed |
| SLVT share per level | at most 28% | merge 9.8%, tree 10.8% (pass 4); top 12.5% (pass 6 stages) | own check, routed |
| Starting utilization | 52% tree, 46% merge | 51.7%, 45.8% | own check |
| Top outline | about 2:1, channels at most 12 um, die at most 207,000 um2 | 2.17, 10.8 um channels, 206,960 um2 (pass 5 stages, placed) | floorplan |
| Clock insertion at the top's port registers | 300 ps | clk 532.5 ps, hclk 374.0 ps (routed, SS, pass 7 stages, after the clock ECO); clk 659.7 ps, hclk 286.3 ps in pass 6 stages | own check |
| Global route | no overflow | tree 0 (pass 6 stages, at 12% layer adjustment), merge 0 (pass 5 stages), top 0 (pass 6 stages; pass 7 stages at 20% on the horizontal layers, after 12 overflows at 25%) | flow |
| Detailed route, DRC and LVS | no violation | merge: 0 router violations, DRC deck and LVS clean (pass 5 stages); top: 0 router violations in 12 iterations, LVS clean (pass 6 stages); tree of pass 6: 15 router violations after 27 iterations, not finished; top of pass 7: 0 router violations in 12 iterations; tree of pass 7: 15 after the 24-iteration cap, 3 after the first round of the mend step and 5 after the second, so the route stays at 15 and its sign-off fails routing, DRC and LVS (3 shorts) | sign-off, router |
| Spares | 2% of cell area, within 30 um | merge 2.95%, 16.0 um, 3.05%, 15.4 um with chained spares (pass 8 stages, m9); tree 3.38%, 20.0 um (pass 4), 2.92%, 18.6 um (pass 7 stages); top 3.44%, own check passes (pass 6 stages) | own check, routed |
| Mutants caught (all, control) | 26 of 30, 14 of 20 | top 29, 18; tree 30, 20; merge 30, 19 | doc/verification.rst |
| Line and branch coverage | 90% | top 99.8%, 99.5%; tree 100%; merge 100% | doc/verification.rst |
| Static IR drop | 3% in all, 1.5% per level | merge and tree pass at sign-off (pass 5 stages, estimates); top 1.15% (8.07 mV) at sign-off, map in `runs/plaster_acl-ir.png` (pass 6 stages, estimate); top 0.90% and the sum over the levels 1.76% VDD, 1.22% VSS (pass 7 stages, scripts/ir_sum.py on the sign-off runs of the top and tree of pass 7 and the merge of pass 5, estimates) | sign-off, own check |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `sim/` | simulation models of the four SRAM masters |
| `tb/` | the system testbench and the partition benches |
| `model/` | the Python reference model, table builder and vector writer |
| `tests/cases/` | vectors written by `model/make_cases.py` |
| `constraints/` | SDC of every level, both modes |
| `flow/` | the flow library (`flow/lib`) and each level's setup, floorplan, power grid, placement and clock files |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the plan, interface specification, constraints, floorplans, verification and the review table |
| `runs/` | run records, layout pictures and report excerpts |
| `scripts/` | the project's own checks, the CI driver and the sign-off driver |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` is signed off. It also uses OpenROAD with the
OpenROAD-flow-scripts in `$FLOW_HOME` and its ASAP7 platform, Yosys, OpenSTA,
Verilator, Icarus Verilog, KLayout and Python 3.

## Building and testing

| Command | What it does |
|---|---|
| `make ci` | the CI checks, about 20 minutes: model, function, coverage and mutants of every level, the four-state reset check, the staging hold proof, the router report reader, the tree engine through placement with its floorplan, scan and early sign-off checks, and the constraints of the merge and the top |
| `make signoff` | every level from an empty work folder to GDS, the timing ECO on the partitions, the sign-off command at every level, then the project's own checks (hours); `RESUME=1 make signoff` continues a stopped run: steps that finished keep their status, and the rest run |
| `make place-acl_tree` | synthesis, floorplan and placement of one level (also `acl_merge`, `plaster_acl`) |
| `make final-acl_tree`, `make eco-acl_tree` | routing to GDS, with the mend step after the detailed route, and the timing repair on the routed database |
| `make clock-eco-plaster_acl` | the top's clock taps balanced again on its extracted wires, then its final report and GDS |
| `make abstracts` | the partitions' abstracts for the top (`VIEW_STAGE=6_final` from the routed partitions) |
| `make views` | the hand-off views of every level and revision in `build/views` (`VIEW_LEVELS`, `VIEW_REVISIONS` for a subset); it fails while a routed database is missing |
| `make report-spares-acl_tree` | spare cells used and left by master on a routed level, as a table in its reports folder |
| `make check-acl_tree` | floorplan, scan and placement checks of a placed level |
| `make check-four-state`, `make check-scan-shift`, `make check-staging-proof` | the project's own reset, scan shift and hold waiver checks |
| `make check-spares-acl_tree`, `make check-b1-acl_tree` | spare cells and B1 hooks of one level |
| `python3 model/make_cases.py` | rewrites the vectors in `tests/cases/` |
| `make b1-rtl`, `make b1-bench` | the B1 RTL and testbenches in `build/b1` from `eco/b1.patch`, and every B1 testbench run on them |

Make `build/` a link to a folder outside the checkout before long runs; the
flow writes every stage's database there.

## Documents

Start with `doc/plan.rst` for the design and `doc/interface.rst` for what is
seen at the ports and registers. `doc/design_review.rst` keeps the review
findings with their tests, and `doc/verification.rst` the own checks.
`doc/b1.rst` describes the B1 revision, which is built and tested at RTL
only so far, with the spare cells used and left. `doc/integration.rst` is
the hand-off guide: pins, budgets, clocks, supplies, scan, latency and the
views.
