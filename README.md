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

![Top level after routing](runs/plaster_acl-small.png)

The design is **not signed off**. No `make signoff` has run since the
fourth pass (record "Fourth full pass", commit 39f0723, resumed at
1460862). The fifth to fifteenth passes were run by stages with the same
make targets. The latest state (records "Fifteenth pass: the key
crossbar's profile select decoded at the port register" and "Thirteenth
pass: reset crossing repair, partitions rebuilt, top stopped at global
route"):

- `acl_merge`: **SIGNOFF PASS** (recorded), thirteenth pass database,
  rebuilt from an empty work folder: setup +16.0 ps, hold +6.8 ps. Own
  checks pass: scan shift through both chains, spares, B1 hooks, SLVT
  share, outline.
- `acl_tree`: **SIGNOFF PASS** (recorded), thirteenth pass database,
  rebuilt from an empty work folder with the timing and slew ECOs. Setup
  +3.2 ps, hold +1.4 ps at FF and +16.8 ps at SS, clock pin slew 55.6 ps
  at TT, static drop 0.87%. Own checks: B1 reserve at the leaf select
  210.5 ps, scan shift, SLVT share 11.9%, outline 1.95 and starting
  utilization 51.8% pass; spares fail on one inverter (3 of the 4 INVx2
  asked for lie within 10 um of the leaf select's logic).
- `plaster_acl`: laid out on the current RTL in the fifteenth pass, from
  synthesis to the timing ECO (variant `xb`, commit 1e5cdcb), routed with
  0 router violations. **SIGNOFF FAIL** (recorded, 25 checks pass): setup
  passes at every corner (+23.3 ps at SS), port register skew 46.2 ps,
  no slew or capacitance miss, static drop 1.16%, DRC and LVS clean. It
  misses hold by 15.1 ps at FF on 23 lookup bus bits into `u_tree1` and
  `u_tree0` (7.1 ps at TT on 2), in both modes, and the 60 ps clock pin
  slew at TT on 4 registers of the middle channel (176.9 ps), whose clock
  net crosses `u_tree2` unbuffered. Its levels check failed only because
  the partitions' reports were older than the top's RTL change. Own
  checks: scan shift through 13 chains, spares, B1 hooks, SLVT share
  10.1%, outline 2.17 and channels 10.8 um pass; `clk` insertion at the
  port registers is 554.8 ps against 300 ps (`hclk` 255.8 ps passes).
- B1: the merge's ECO wires 5 gates with M1 unchanged and gives **SIGNOFF
  PASS** (`acl_merge_b1`, recorded, thirteenth pass, setup +20.0 ps). The
  tree's ECO on the signed-off tree wires 6 gates with M1 unchanged and
  routes clean, but its sign-off (thirteenth pass, recorded) misses setup
  by 164.2 ps at the leaf select and slew on 6 pins, because the spares
  beside the leaf select sit up to about 130 um from the slots' match and
  class registers. The top's no-match ECO on the fifteenth pass's routed
  top wires 6 gates with 0 M1 changes; its sign-off (`plaster_acl_b1`,
  recorded) misses setup by 16.6 ps on the flag's own path, whose three
  gates come from clusters up to 70 um apart, and keeps A0's hold and
  clock pin slew misses.

Every miss stands in `signoff/pending` with its figure and cause.

**RTL freeze:** the RTL was frozen at commit a5401e1. The leaf row address
stage (commit e16c3d5) was added after it, with its reason in the fourth
pass's routed timing and the review rows L1 to L9 in `doc/design_review.rst`.
The reset crossing repair (commit 26f30ce) was added after it too, with the
review rows X1 to X7, and the merge done register (commit 2676450), whose
reason is in the fourteenth pass's placement, and the decoded profile
select (commit 1e5cdcb), whose reason is in the fourteenth pass's global
route. The top's figures and picture below are of the fifteenth pass, on
the current RTL, unless a row names an earlier pass.

## Targets and results

Every figure names the run that made it (runs are listed in
`runs/README.rst`). "Pass 10" is the tenth pass, run by stages on
2026-12-24 (record "Tenth pass: level-2 memory, clock splits and scan chain
ends"): the merge on the flow of commit 08ea02a, the tree engine as run
`t2` on the flow of commit cf426e4 with the timing ECO of commit cdcc9f8,
and the top on the flow of commit cbf5f5d, placed on the tree's clock-tree
views and finished on its routed views. "Pass 11" is the eleventh pass
(record "Eleventh pass: slew margins, the top on routed views, clock
swaps"): the top on the flow of commit 0906567, built on `t2`'s routed
views, with the clock ECO of commit b677d12 and the swap-only timing ECO.
"Pass 13" is the thirteenth pass (record "Thirteenth pass: reset crossing
repair, partitions rebuilt, top stopped at global route"): both partitions
rebuilt from an empty work folder, the tree with the timing ECO of commit
72b981d, and the function runs on the RTL with the reset repair. "Pass 15" is the fifteenth pass (record "Fifteenth pass: the key
crossbar's profile select decoded at the port register"): the top of
commit 1e5cdcb from synthesis, finished, clock ECO and swap-only timing
ECO, on the partitions of pass 13. "Pass 12" is the twelfth pass (record "Twelfth pass: slew ECO on the tree,
hold and wire margins at the top"): the tree engine as run `t5`, which is
`t2` with the slew ECO of commit 0e42106, and the top on the flow of that
commit from the eleventh pass's clock tree stage, finished, clock ECO and
swap-only timing ECO with its hold swaps on `t5`'s views. Earlier figures
name their pass
and record. Timing is at the slow corner (SS) with 5% OCV derates and the
setup uncertainty, from the sign-off command unless the row says
otherwise. It rests on the typical-only SRAM views, derated by 10%, so
these figures are estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lookup rate | 1.0 G lookups/s | 1000 results per 1000 cycles | bench `+test=workload` |
| Latency, header to result | at most 20 cycles, fixed | 17, checked on every result | every bench run |
| Core clock at SS, routed | 1.0 ns | merge +16.0 ps, tree +3.2 ps (pass 13); top +23.3 ps (pass 15) | sign-off |
| Hold, routed | 8 ps uncertainty | merge +6.8 ps, tree +1.4 ps at FF (pass 13); top -15.1 ps at FF on 23 lookup bus bits, -7.1 ps at TT on 2 (pass 15) | sign-off |
| Port register skew | 50 ps | merge 17.1 ps, tree 26.7 ps (pass 10); top 46.2 ps (pass 15, after the clock ECO) | sign-off |
| Clock pin slew at TT | 60 ps | merge 46.7 ps (pass 10), tree 55.6 ps (pass 12, t5); top 176.9 ps on 4 registers of the middle channel (pass 15) | sign-off |
| Slew at SS | 320 ps | merge none over (pass 10), tree none over, worst 319.5 ps (pass 12, run t5); top none over, worst 301.9 ps (pass 15) | sign-off |
| Reserve on leaf select and merge compare | 200 ps | merge 263.7 ps, tree 210.5 ps (pass 10) | own check, routed |
| SLVT share per level | at most 28% | merge 10.2%, tree 11.9% (pass 12, t5); top 10.1% (pass 15) | own check, routed |
| Starting utilization | 52% tree, 46% merge | tree 51.8%, merge 45.7% (pass 10) | own check |
| Outline | die at most 29,000, 7,600 and 207,000 um2; about 2:1 | tree 28,479 um2, 1.95; merge 7,468.7 um2, 1.90 (pass 10); top 206,960 um2, 2.17, channels 10.8 um (pass 15) | sign-off, own check |
| Clock insertion at the top's port registers | 300 ps | clk 554.8 ps, hclk 255.8 ps (pass 15, after the clock ECO) | own check |
| Global route | no overflow | tree 0, merge 0 (pass 13); top 0 at the first route and through the stage (pass 15) | flow |
| Detailed route, DRC and LVS | no violation | tree: 0 router violations in 21 iterations, DRC and LVS clean; merge: 0, DRC and LVS clean; tree slew ECO: 0 (pass 12, t5); top: 0 router violations in 9 iterations, DRC and LVS clean (pass 15) | sign-off, router |
| Spares | 2% of cell area, within 30 um | merge 2.98%, tree 3.14% (pass 10); tree check fails on one inverter beside the leaf select (passes 10 and 12); merge (pass 10) and top (pass 15) checks pass | own check, routed |
| Mutants caught (all, control) | 85%, 70% | tree 29 of 30, 18 of 20; merge 30 of 30, 19 of 20; top 28 of 30, 18 of 20 (pass 13, again in pass 15) | sign-off |
| Line and branch coverage | 90% | tree 100%, 100%; merge 100%, 100%; top 99.8%, 99.5% (pass 13, again in pass 15) | sign-off |
| Static IR drop | 3% in all, 1.5% per level | merge 0.86%, tree 0.87% (pass 10); top 1.16% (pass 15); sum over the levels VDD 2.01%, VSS 2.03% (pass 15 top, pass 13 partitions, scripts/ir_sum.py) | sign-off, own check |
| B1, deny override and no-match flag | 30 gates each, metal only | merge 5 gates, tree 6 (24 counting copies), top 6; merge B1 SIGNOFF PASS (pass 13); the tree's B1 is routed with M1 unchanged and proved equivalent but misses setup by 164.2 ps and slew on 6 pins (pass 13); the top's B1 is routed with M1 unchanged and misses setup by 16.6 ps on its own path (pass 15) | sign-off |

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
`doc/b1.rst` describes the B1 revision, its ECO scripts and the spare
cells used and left. `doc/integration.rst` is
the hand-off guide: pins, budgets, clocks, supplies, scan, latency and the
views.
