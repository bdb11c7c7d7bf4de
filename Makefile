# Plaster-ACL physical flow

FLOW_HOME ?= /opt/orfs/flow

PARTITIONS := acl_tree acl_merge
BLOCKS     := $(PARTITIONS) plaster_acl
VARIANT    ?= base
WORK       ?= build/flow
THREADS    ?= 4
EXTRA      ?=

# DFFHQx4 has no scan twin. The platform assigns DONT_USE_CELLS itself, so
# the full list must be given on make's command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

orfs = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
	PROJECT_DIR=$(CURDIR) \
	WORK_HOME=$(abspath $(WORK)) \
	FLOW_VARIANT=$(VARIANT) \
	NUM_CORES=$(THREADS) \
	DONT_USE_CELLS="$(DONT_USE)" \
	$(EXTRA)

.PHONY: help ci-place test-checks views $(foreach b,$(BLOCKS),synth-$(b) floorplan-$(b) place-$(b) check-$(b) report-$(b) image-$(b) clean-$(b))
.PHONY: $(foreach b,$(PARTITIONS),cts-$(b) abstract-$(b)) $(foreach b,$(BLOCKS),final-$(b))

help:
	@echo "Targets, for BLOCK in $(BLOCKS) and PARTITION in $(PARTITIONS):"
	@echo "  synth-BLOCK floorplan-BLOCK place-BLOCK   ORFS stages into $(WORK)"
	@echo "  check-BLOCK                               floorplan, scan and placement checks"
	@echo "  report-BLOCK                              slack, cell counts and Vt mix after placement"
	@echo "  image-BLOCK                               picture of the placed block in runs/"
	@echo "  clean-BLOCK                               remove the variant's results"
	@echo "  ci-place                                  acl_tree through placement, then its checks"
	@echo "  cts-PARTITION abstract-PARTITION          clock tree, then the LEF and Liberty abstracts the top reads"
	@echo "  final-BLOCK                               routing, fill, final report and GDS"
	@echo "  route-BLOCK finish-routed-BLOCK           routing only, then the final report and GDS on the current views"
	@echo "  grt-BLOCK complete-BLOCK                  global routing only, then the rest to GDS on the current views"
	@echo "  droute-BLOCK                              detailed routing and fill from the global routes"
	@echo "  mend-BLOCK                                route the nets around the last router violations again"
	@echo "  eco-BLOCK                                 timing ECO on the routed database (stopped after ECO_TIMEOUT)"
	@echo "  slew-eco-BLOCK                            last slew misses' drivers sized up on the routed database"
	@echo "  clock-eco-plaster_acl                     the top's clock taps balanced again on the routed database"
	@echo "  signoff                                   every level from a clean work folder to GDS, then sign-off"
	@echo "  abstracts                                 abstracts of both partitions for the top"
	@echo "  views                                     hand-off views of VIEW_LEVELS and VIEW_REVISIONS in $(VIEW_DIR)"
	@echo "  report-spares-BLOCK                       spare cells used and left on the routed database"
	@echo "  ir-map-BLOCK                              static IR drop map of the sign-off run in runs/"
	@echo "  test-checks                               the checks must fail on a broken copy of their input"
	@echo "  b1-rtl                                    the B1 RTL and testbenches in $(B1_DIR), from eco/b1.patch"
	@echo "  b1-bench                                  every B1 testbench run on that copy"
	@echo "  test-b1-bench                             the B1 testbenches on the A0 RTL, with A0 and with B1 results"
	@echo "  b1-synth-BLOCK b1-eco-BLOCK               B1 synthesis, then the spare-cell ECO on the routed A0 database"
	@echo "  b1-views-PARTITION                        the partition's B1 LEF and Liberty views for the top's B1"
	@echo "Variables: VARIANT=$(VARIANT) WORK=$(WORK) THREADS=$(THREADS) VIEW_STAGE=$(VIEW_STAGE) EXTRA='ORFS overrides'"
	@echo "           VIEW_LEVELS='$(VIEW_LEVELS)' VIEW_REVISIONS='$(VIEW_REVISIONS)' VIEW_DIR=$(VIEW_DIR)"
	@echo "A new level needs flow/NAME/config.mk, an entry in BLOCKS and floorplan targets in scripts/check_floorplan.tcl."

$(addprefix synth-,$(BLOCKS)): synth-%:
	$(call orfs,$*) synth

# Hook scripts are no prerequisites of ORFS stages, so these targets always
# rerun their own stage and leave the earlier ones to make.
$(addprefix floorplan-,$(BLOCKS)): floorplan-%:
	$(call orfs,$*) synth
	$(call orfs,$*) do-floorplan

$(addprefix place-,$(BLOCKS)): place-%:
	$(call orfs,$*) floorplan
	$(call orfs,$*) do-place

$(addprefix cts-,$(PARTITIONS)): cts-%:
	$(call orfs,$*) place
	$(call orfs,$*) do-cts

# Route, mend the router's last violations, fill, extract, report and
# stream out
$(addprefix final-,$(BLOCKS)): final-%:
	$(call orfs,$*) grt
	$(call orfs,$*) do-5_2_route
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_mend_run.tcl RUN_LOG_NAME_STEM=5_2_mend
	$(call orfs,$*) finish

# Route only, then finish the routed block on the views as they stand. A
# top routed on earlier views is finished on the routed ones. Its finish
# target would start again from synthesis, since the views are newer than
# its netlist.
.PHONY: $(foreach b,$(BLOCKS),route-$(b) finish-routed-$(b))
$(addprefix route-,$(BLOCKS)): route-%:
	$(call orfs,$*) grt
	$(call orfs,$*) do-5_2_route
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_mend_run.tcl RUN_LOG_NAME_STEM=5_2_mend
	$(call orfs,$*) do-5_3_fillcell do-5_route do-5_route.sdc

$(addprefix finish-routed-,$(BLOCKS)): finish-routed-%:
	$(call orfs,$*) do-finish do-gds

# Global routing only, then the rest of the flow from the global routes on
# the views as they stand
.PHONY: $(foreach b,$(BLOCKS),grt-$(b) complete-$(b) droute-$(b))
$(addprefix grt-,$(BLOCKS)): grt-%:
	$(call orfs,$*) grt

$(addprefix complete-,$(BLOCKS)): complete-%:
	$(call orfs,$*) do-5_2_route
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_mend_run.tcl RUN_LOG_NAME_STEM=5_2_mend
	$(call orfs,$*) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds

$(addprefix droute-,$(BLOCKS)): droute-%:
	$(call orfs,$*) do-5_2_route
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_mend_run.tcl RUN_LOG_NAME_STEM=5_2_mend
	$(call orfs,$*) do-5_3_fillcell do-5_route do-5_route.sdc

# Route the nets around the router's last violations again, on a routed
# database whose route stopped before the hook ran
.PHONY: $(addprefix mend-,$(BLOCKS))
$(addprefix mend-,$(BLOCKS)): mend-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/route_mend_run.tcl RUN_LOG_NAME_STEM=5_2_mend

# Balance the top's clock taps on its extracted wires, then report and
# stream out again
.PHONY: clock-eco-plaster_acl
clock-eco-plaster_acl:
	$(call orfs,plaster_acl) run RUN_SCRIPT=$(CURDIR)/flow/plaster_acl/clock_eco.tcl RUN_LOG_NAME_STEM=6_clock_eco
	$(call orfs,plaster_acl) do-6_report do-gds

# Repair the last timing misses on the routed database, then report and
# stream out again
.PHONY: $(addprefix eco-,$(BLOCKS))
# The repair is stopped after ECO_TIMEOUT, leaving the routed database as it
# was, because its incremental global route can stall in a crowded block.
ECO_TIMEOUT ?= 30m
$(addprefix eco-,$(BLOCKS)): eco-%:
	timeout $(ECO_TIMEOUT) $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/eco_timing.tcl RUN_LOG_NAME_STEM=6_eco
	$(call orfs,$*) do-6_report do-gds

# Size up the drivers of the last nets over the slew limit, where the row
# has room beside them, and route only their moved pins again
.PHONY: $(addprefix slew-eco-,$(BLOCKS))
$(addprefix slew-eco-,$(BLOCKS)): slew-eco-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/slew_eco.tcl RUN_LOG_NAME_STEM=6_slew_eco
	$(call orfs,$*) do-6_report do-gds

# The top reads these abstracts. Each corner is written in a session of its
# own. CI builds them from the clock tree stage; sign-off from the routed
# block.
VIEW_STAGE ?= 4_cts
view_prerequisite = $(if $(filter 6_final,$(VIEW_STAGE)),finish,cts)
$(addprefix abstract-,$(PARTITIONS)): abstract-%:
	$(call orfs,$*) $(view_prerequisite)
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl ABSTRACT_SOURCE=$(VIEW_STAGE) CORNERS=slow ABSTRACT_CORNER=slow RUN_LOG_NAME_STEM=abstract_slow
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl ABSTRACT_SOURCE=$(VIEW_STAGE) CORNERS=fast ABSTRACT_CORNER=fast RUN_LOG_NAME_STEM=abstract_fast
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl ABSTRACT_SOURCE=$(VIEW_STAGE) CORNERS=typical ABSTRACT_CORNER=typical RUN_LOG_NAME_STEM=abstract_typical

abstracts: $(addprefix abstract-,$(PARTITIONS))

# Hand-off views of every level and revision, from the routed databases,
# into VIEW_DIR/REVISION/LEVEL. scripts/views.sh checks every input first
# and runs view-LEVEL for each, partitions before the top.
VIEW_DIR       ?= build/views
VIEW_LEVELS    ?= $(BLOCKS)
VIEW_REVISIONS ?= A0 B1
VIEW_REVISION  ?= A0
.PHONY: abstracts $(addprefix view-,$(BLOCKS))
views:
	WORK=$(WORK) THREADS=$(THREADS) VIEW_DIR=$(VIEW_DIR) VIEW_LEVELS="$(VIEW_LEVELS)" \
		VIEW_REVISIONS="$(VIEW_REVISIONS)" scripts/views.sh

# One level of one revision (VIEW_REVISION, with its VARIANT). Each corner
# and each mode is written in an OpenROAD session of its own. The top reads
# its partitions' views of the same revision.
view_out = $(abspath $(VIEW_DIR))/$(VIEW_REVISION)/$(1)
view_blocks = $(if $(filter plaster_acl,$(1)),VIEW_BLOCKS="$(PARTITIONS)" VIEW_BLOCKS_DIR=$(abspath $(VIEW_DIR))/$(VIEW_REVISION))
view_run = $(call orfs,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/handoff.tcl VIEW_OUT=$(call view_out,$(1)) $(call view_blocks,$(1))
$(addprefix view-,$(BLOCKS)): view-%:
	rm -rf $(call view_out,$*)
	mkdir -p $(call view_out,$*)
	$(call view_run,$*) VIEW_CORNER=slow RUN_LOG_NAME_STEM=view_slow
	$(call view_run,$*) VIEW_CORNER=typical RUN_LOG_NAME_STEM=view_typical
	$(call view_run,$*) VIEW_CORNER=fast RUN_LOG_NAME_STEM=view_fast
	$(call view_run,$*) VIEW_MODE=func RUN_LOG_NAME_STEM=view_func
	$(call view_run,$*) VIEW_MODE=shift RUN_LOG_NAME_STEM=view_shift
	cp $(WORK)/results/asap7/$*/$(VARIANT)/6_final.gds $(call view_out,$*)/$*.gds
	cd $(call view_out,$*) && for corner in slow typical fast; do ln -s $*.spef $*_$$corner.spef; done

$(addprefix clean-,$(BLOCKS)): clean-%:
	$(call orfs,$*) clean_all

$(addprefix check-,$(BLOCKS)): check-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_place.tcl RUN_LOG_NAME_STEM=check_place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

$(addprefix report-,$(BLOCKS)): report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=report_place

$(addprefix image-,$(BLOCKS)): image-%:
	QT_QPA_PLATFORM=offscreen $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/image.tcl IMAGE=$(CURDIR)/runs/$*-place.png RUN_LOG_NAME_STEM=image

# Continuous integration: the README's test command
.PHONY: ci
ci:
	scripts/ci.sh

# Every level from an empty work folder to GDS, the sign-off command at every
# level, then the project's own checks. It takes hours.
.PHONY: signoff
signoff:
	WORK=$(WORK) scripts/signoff.sh

# The reader of the router's violation report, which the mend step uses,
# must read a report of three violations and refuse a line the router does
# not write
test-route-mend:
	tclsh scripts/test_read_violations.tcl

# Spare cells and the B1 hooks of one level, on its routed database
.PHONY: $(foreach b,$(BLOCKS),check-spares-$(b) check-b1-$(b))
$(addprefix check-spares-,$(BLOCKS)): check-spares-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_spares.tcl RUN_LOG_NAME_STEM=check_spares

# Spare cells used and left, by master, on the routed database. The table
# goes to the level's reports folder as spares_STAGE.rst.
.PHONY: $(addprefix report-spares-,$(BLOCKS))
$(addprefix report-spares-,$(BLOCKS)): report-spares-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/report_spares.tcl RUN_LOG_NAME_STEM=report_spares

$(addprefix check-b1-,$(BLOCKS)): check-b1-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_b1_hooks.tcl RUN_LOG_NAME_STEM=check_b1_hooks

# B1 revision. Its RTL and testbench are the A0 files with eco/b1.patch
# applied, in a copy under build/b1, so that make still rebuilds A0 as it is.
B1_DIR   := build/b1
B1_TESTS := workload rewrite counters status core_reset ahb_reset priority errors walk b1_deny b1_nomatch
.PHONY: b1-rtl b1-bench test-b1-bench
b1-rtl:
	rm -rf $(B1_DIR)/rtl $(B1_DIR)/tb $(B1_DIR)/constraints
	mkdir -p $(B1_DIR)
	cp -r rtl tb constraints $(B1_DIR)/
	patch -p1 --forward --no-backup-if-mismatch -d $(B1_DIR) < eco/b1.patch

b1-bench: b1-rtl
	scripts/b1_bench.sh plaster_acl $(B1_DIR)/rtl $(B1_DIR)/bench B1 $(B1_TESTS)
	scripts/b1_bench.sh acl_tree $(B1_DIR)/rtl $(B1_DIR)/bench-tree B1 unit
	scripts/b1_bench.sh acl_merge $(B1_DIR)/rtl $(B1_DIR)/bench-merge B1 unit

# The B1 testbenches on the A0 RTL pass with A0 results and must fail with B1
# ones, on the deny override and on the no-match flag
B1_EXPECT := $(B1_DIR)/bench-a0/expect_b1.log
test-b1-bench: b1-rtl
	@mkdir -p $(B1_DIR)/bench-a0
	@if scripts/b1_bench.sh plaster_acl rtl $(B1_DIR)/bench-a0 A0 b1_deny b1_nomatch && \
		scripts/b1_bench.sh acl_tree rtl $(B1_DIR)/bench-a0-tree A0 unit && \
		scripts/b1_bench.sh acl_merge rtl $(B1_DIR)/bench-a0-merge A0 unit; then \
		echo "TEST PASS: the B1 testbenches pass on the A0 RTL with A0 results"; \
	else \
		echo "TEST FAIL: the B1 testbenches failed on the A0 RTL with A0 results"; exit 1; \
	fi
	@(scripts/b1_bench.sh plaster_acl rtl $(B1_DIR)/bench-a0 B1 b1_deny b1_nomatch; \
		scripts/b1_bench.sh acl_tree rtl $(B1_DIR)/bench-a0-tree B1 unit; \
		scripts/b1_bench.sh acl_merge rtl $(B1_DIR)/bench-a0-merge B1 unit) > $(B1_EXPECT) 2>&1 || true
	@if grep -q "^PASS" $(B1_EXPECT); then \
		echo "TEST FAIL: a B1 testbench passed on the A0 RTL with B1 results, see $(B1_EXPECT)"; exit 1; \
	elif grep -q "^FAIL  b1_deny .* got hit 1 class 0 .* expected hit 1 class 1" $(B1_EXPECT) && \
		grep -q "^FAIL  b1_nomatch .* STATUS no-match flag 0, expected 1" $(B1_EXPECT) && \
		grep -q "^FAIL  unit .* tree_result is valid 1 hit 1 class 0 priority 500 .* expected valid 1 hit 1 class 1 priority 3 " $(B1_EXPECT) && \
		grep -q "^FAIL  unit .* result is hit 1 class 0 tree 0 priority 5 .* expected hit 1 class 1 tree 1 priority 5 " $(B1_EXPECT); then \
		echo "TEST PASS: the B1 testbenches found the A0 compares and the missing flag"; \
	else \
		echo "TEST FAIL: the B1 testbenches failed for another reason, see $(B1_EXPECT)"; exit 1; \
	fi

# B1 netlists and layouts of every level, in the b1 variant of WORK.
# Synthesis reads the patched RTL copy. The ECO reads the level's routed A0
# database from the base variant, wires spare cells in and writes the fill
# stage of b1, and the final report and GDS then run on it. The top reads
# the partitions' b1 views, so its B1 runs after theirs.
orfs_b1 = $(call orfs,$(1)) FLOW_VARIANT=b1
B1_BASE = $(abspath $(WORK))/results/asap7/$(1)/base
.PHONY: $(foreach b,$(BLOCKS),b1-synth-$(b) b1-eco-$(b))
$(addprefix b1-synth-,$(BLOCKS)): b1-synth-%: b1-rtl
	$(call orfs_b1,$*) RTL_DIR=$(CURDIR)/$(B1_DIR)/rtl synth

$(addprefix b1-eco-,$(BLOCKS)): b1-eco-%:
	$(call orfs_b1,$*) A0_RESULTS=$(call B1_BASE,$*) run RUN_SCRIPT=$(CURDIR)/eco/b1_$*.tcl RUN_LOG_NAME_STEM=6_b1_eco
	$(call orfs_b1,$*) do-6_report do-gds

# The partitions' B1 views for the top, one corner a session as for A0
.PHONY: $(addprefix b1-views-,$(PARTITIONS))
b1_view = $(call orfs_b1,$(1)) run RUN_SCRIPT=$(CURDIR)/flow/lib/abstract.tcl ABSTRACT_SOURCE=6_final \
	CORNERS=$(2) ABSTRACT_CORNER=$(2) RUN_LOG_NAME_STEM=abstract_$(2)
$(addprefix b1-views-,$(PARTITIONS)): b1-views-%:
	$(call b1_view,$*,slow)
	$(call b1_view,$*,fast)
	$(call b1_view,$*,typical)

# Each sign-off script must refuse a broken input. These need the routed
# merge partition in WORK and its sign-off run in build/signoff/acl_merge.
MERGE_RESULTS := $(WORK)/results/asap7/acl_merge/base
MERGE_RUN     := build/signoff/acl_merge
OWN_FAULTS    := build/checks/own
.PHONY: test-own-checks test-report-spares test-ir-map test-route-mend
test-own-checks: test-report-spares test-ir-map test-route-mend
	@mkdir -p $(OWN_FAULTS)
	FAULT_RESULTS=$(MERGE_RESULTS) openroad -no_init -exit -no_splash scripts/faults/b1_class.tcl > $(OWN_FAULTS)/b1_make.log 2>&1
	@if $(call orfs,acl_merge) CHECK_STAGE=fault_b1 run RUN_SCRIPT=$(CURDIR)/scripts/check_b1_hooks.tcl \
		RUN_LOG_NAME_STEM=fault_b1 > $(OWN_FAULTS)/b1.log 2>&1; then \
		echo "TEST FAIL: the B1 hook check passed a missing class register"; exit 1; \
	elif grep -q "FAIL  tree 2 class register present" $(OWN_FAULTS)/b1.log; then \
		echo "TEST PASS: the B1 hook check found the missing class register"; \
	else \
		echo "TEST FAIL: the B1 hook check failed for another reason, see $(OWN_FAULTS)/b1.log"; exit 1; \
	fi
	FAULT_RESULTS=$(MERGE_RESULTS) openroad -no_init -exit -no_splash scripts/faults/spares_beside.tcl > $(OWN_FAULTS)/spares_make.log 2>&1
	@if $(call orfs,acl_merge) CHECK_STAGE=fault_spares run RUN_SCRIPT=$(CURDIR)/scripts/check_spares.tcl \
		RUN_LOG_NAME_STEM=fault_spares > $(OWN_FAULTS)/spares.log 2>&1; then \
		echo "TEST FAIL: the spare check passed a missing beside cluster"; exit 1; \
	elif grep -q "FAIL: .* spare MAJx2 within" $(OWN_FAULTS)/spares.log; then \
		echo "TEST PASS: the spare check found the missing beside cluster"; \
	else \
		echo "TEST FAIL: the spare check failed for another reason, see $(OWN_FAULTS)/spares.log"; exit 1; \
	fi
	FAULT_RESULTS=$(MERGE_RESULTS) openroad -no_init -exit -no_splash scripts/faults/spares_chain.tcl > $(OWN_FAULTS)/spares_chain_make.log 2>&1
	@if $(call orfs,acl_merge) CHECK_STAGE=fault_spares_chain run RUN_SCRIPT=$(CURDIR)/scripts/check_spares.tcl \
		RUN_LOG_NAME_STEM=fault_spares_chain > $(OWN_FAULTS)/spares_chain.log 2>&1; then \
		echo "TEST FAIL: the spare check passed a spare chain that drives logic"; exit 1; \
	elif grep -q "FAIL: .* spare outputs drive logic" $(OWN_FAULTS)/spares_chain.log; then \
		echo "TEST PASS: the spare check found the spare chain that drives logic"; \
	else \
		echo "TEST FAIL: the spare check failed for another reason, see $(OWN_FAULTS)/spares_chain.log"; exit 1; \
	fi
	FAULT_RESULTS=$(MERGE_RESULTS) openroad -no_init -exit -no_splash scripts/faults/slvt_heavy.tcl > $(OWN_FAULTS)/slvt_make.log 2>&1
	@if CHECK_DB=$(MERGE_RESULTS)/fault_slvt.odb CHECK_FLOORPLAN=$(MERGE_RESULTS)/2_floorplan.odb \
		openroad -no_splash -exit scripts/check_targets.tcl > $(OWN_FAULTS)/targets.log 2>&1; then \
		echo "TEST FAIL: the target check passed an SLVT share over 28%"; exit 1; \
	elif grep -q "SLVT share of cells.*FAIL" $(OWN_FAULTS)/targets.log; then \
		echo "TEST PASS: the target check found the SLVT share over 28%"; \
	else \
		echo "TEST FAIL: the target check failed for another reason, see $(OWN_FAULTS)/targets.log"; exit 1; \
	fi
	@if python3 scripts/ir_sum.py --top $(OWN_FAULTS)/no-such-run --tree $(MERGE_RUN) --merge $(MERGE_RUN) \
		> $(OWN_FAULTS)/ir.log 2>&1; then \
		echo "TEST FAIL: the IR sum passed a missing level"; exit 1; \
	elif grep -q "IR SUM FAIL: missing" $(OWN_FAULTS)/ir.log; then \
		echo "TEST PASS: the IR sum refused a missing level"; \
	else \
		echo "TEST FAIL: the IR sum failed for another reason, see $(OWN_FAULTS)/ir.log"; exit 1; \
	fi
	python3 tests/cases/ir_sum/write_runs.py $(OWN_FAULTS)/ir_runs > $(OWN_FAULTS)/ir_runs.log
	@if python3 scripts/ir_sum.py --top $(OWN_FAULTS)/ir_runs/bad/top --tree $(OWN_FAULTS)/ir_runs/bad/tree \
		--merge $(OWN_FAULTS)/ir_runs/bad/merge > $(OWN_FAULTS)/ir_bad.log 2>&1; then \
		echo "TEST FAIL: the IR sum passed a merge path over the limit"; exit 1; \
	elif grep -q "^VDD .* merge .* FAIL" $(OWN_FAULTS)/ir_bad.log && grep -q "IR SUM FAIL: a rail exceeds" $(OWN_FAULTS)/ir_bad.log; then \
		echo "TEST PASS: the IR sum found the merge path over the limit"; \
	else \
		echo "TEST FAIL: the IR sum failed for another reason, see $(OWN_FAULTS)/ir_bad.log"; exit 1; \
	fi
	@if python3 scripts/ir_sum.py --top $(OWN_FAULTS)/ir_runs/good/top --tree $(OWN_FAULTS)/ir_runs/good/tree \
		--merge $(OWN_FAULTS)/ir_runs/good/merge > $(OWN_FAULTS)/ir_good.log 2>&1; then \
		echo "TEST PASS: the IR sum passed each path within the limit"; \
	else \
		echo "TEST FAIL: the IR sum failed paths within the limit, see $(OWN_FAULTS)/ir_good.log"; exit 1; \
	fi
	@if FLAT_TOP=$(MERGE_RUN) FLAT_TREE=$(MERGE_RUN) FLAT_MERGE=$(MERGE_RUN) FLAT_OUT=$(OWN_FAULTS)/flat \
		sta -no_splash -exit scripts/flat_timing.tcl > $(OWN_FAULTS)/flat.log 2>&1; then \
		echo "TEST FAIL: flat timing passed the merge's SPEF for the top"; exit 1; \
	elif grep -q "is the SPEF of acl_merge, not of plaster_acl" $(OWN_FAULTS)/flat.log; then \
		echo "TEST PASS: flat timing refused the merge's SPEF for the top"; \
	else \
		echo "TEST FAIL: flat timing failed for another reason, see $(OWN_FAULTS)/flat.log"; exit 1; \
	fi

# The spare report must refuse a missing database and one without spares,
# and must count spares that an ECO wired in. These need the routed merge
# partition in WORK.
test-report-spares:
	@mkdir -p $(OWN_FAULTS)
	@if $(call orfs,acl_merge) CHECK_STAGE=fault_missing run RUN_SCRIPT=$(CURDIR)/scripts/report_spares.tcl \
		RUN_LOG_NAME_STEM=fault_report_missing > $(OWN_FAULTS)/report_missing.log 2>&1; then \
		echo "TEST FAIL: the spare report passed a missing database"; exit 1; \
	elif grep -q "SPARES REPORT FAIL: no database .*/fault_missing.odb" $(OWN_FAULTS)/report_missing.log; then \
		echo "TEST PASS: the spare report refused a missing database"; \
	else \
		echo "TEST FAIL: the spare report failed for another reason, see $(OWN_FAULTS)/report_missing.log"; exit 1; \
	fi
	FAULT_RESULTS=$(MERGE_RESULTS) openroad -no_init -exit -no_splash scripts/faults/spares_none.tcl > $(OWN_FAULTS)/report_none_make.log 2>&1
	@if $(call orfs,acl_merge) CHECK_STAGE=fault_nospares run RUN_SCRIPT=$(CURDIR)/scripts/report_spares.tcl \
		RUN_LOG_NAME_STEM=fault_report_none > $(OWN_FAULTS)/report_none.log 2>&1; then \
		echo "TEST FAIL: the spare report passed a merge without spares"; exit 1; \
	elif grep -q "SPARES REPORT FAIL: no spare cells" $(OWN_FAULTS)/report_none.log; then \
		echo "TEST PASS: the spare report refused a merge without spares"; \
	else \
		echo "TEST FAIL: the spare report failed for another reason, see $(OWN_FAULTS)/report_none.log"; exit 1; \
	fi
	FAULT_RESULTS=$(MERGE_RESULTS) openroad -no_init -exit -no_splash scripts/faults/spares_used.tcl > $(OWN_FAULTS)/report_used_make.log 2>&1
	@if ! $(call orfs,acl_merge) CHECK_STAGE=fault_spares_used run RUN_SCRIPT=$(CURDIR)/scripts/report_spares.tcl \
		RUN_LOG_NAME_STEM=fault_report_used > $(OWN_FAULTS)/report_used.log 2>&1; then \
		echo "TEST FAIL: the spare report failed on three wired spares, see $(OWN_FAULTS)/report_used.log"; exit 1; \
	elif grep -Eq "^INVx2_ASAP7_75t_R +gate +1 " $(OWN_FAULTS)/report_used.log && \
		grep -Eq "^NAND2x1_ASAP7_75t_R +gate +1 " $(OWN_FAULTS)/report_used.log && \
		grep -Eq "^SDFHx1_ASAP7_75t_R +flop +1 " $(OWN_FAULTS)/report_used.log && \
		grep -Eq "^used +3 " $(OWN_FAULTS)/report_used.log; then \
		echo "TEST PASS: the spare report counted the inverter, the NAND2 and the flop as used"; \
	else \
		echo "TEST FAIL: the spare report missed a wired spare, see $(OWN_FAULTS)/report_used.log"; exit 1; \
	fi

# Static IR drop map of a level's sign-off run, on the die of its final DEF.
# A run copied without its flow folder needs IR_OUTLINE="--die X0,Y0,X1,Y1".
IR_OUTLINE ?= --def $(WORK)/results/asap7/$*/$(VARIANT)/6_final.def
.PHONY: $(addprefix ir-map-,$(BLOCKS))
$(addprefix ir-map-,$(BLOCKS)): ir-map-%:
	python3 scripts/ir_map.py --dir build/signoff/$*/ir $(IR_OUTLINE) \
		--title "$* static IR drop" --out runs/$*-ir.png

# The IR map must refuse each broken voltage file in tests/cases/ir_map and
# draw the good pair there. It needs no flow run.
IR_MAP_CASES := tests/cases/ir_map
IR_MAP_OUT   := build/checks/ir_map
IR_MAP_GOOD  := --vdd $(IR_MAP_CASES)/good/VDD.voltage.csv --vss $(IR_MAP_CASES)/good/VSS.voltage.csv
ir_map_refuses = \
	if python3 scripts/ir_map.py $(3) --out $(IR_MAP_OUT)/$(1).png > $(IR_MAP_OUT)/$(1).log 2>&1; then \
		echo "TEST FAIL: the IR map passed $(2)"; exit 1; \
	elif grep -q "^IR MAP FAIL: .*$(4)" $(IR_MAP_OUT)/$(1).log; then \
		echo "TEST PASS: the IR map refused $(2)"; \
	else \
		echo "TEST FAIL: the IR map failed on $(2) for another reason, see $(IR_MAP_OUT)/$(1).log"; exit 1; \
	fi

test-ir-map:
	@mkdir -p $(IR_MAP_OUT)
	printf 'VERSION 5.8 ;\nDESIGN ir_case ;\nUNITS DISTANCE MICRONS 1000 ;\nDIEAREA ( 0 0 ) ( 10000 5000 ) ;\nEND DESIGN\n' > $(IR_MAP_OUT)/die.def
	printf 'VERSION 5.8 ;\nDESIGN ir_case ;\nUNITS DISTANCE MICRONS 1000 ;\nCOMPONENTS 0 ;\nEND COMPONENTS\nEND DESIGN\n' > $(IR_MAP_OUT)/no_die.def
	@$(call ir_map_refuses,missing,a missing VDD file,--vdd $(IR_MAP_CASES)/good/none.csv --vss $(IR_MAP_CASES)/good/VSS.voltage.csv --def $(IR_MAP_OUT)/die.def,VDD voltage file .* is missing)
	@$(call ir_map_refuses,empty,an empty VDD file,--vdd $(IR_MAP_CASES)/empty.csv --vss $(IR_MAP_CASES)/good/VSS.voltage.csv --def $(IR_MAP_OUT)/die.def,VDD voltage file .* is empty)
	@$(call ir_map_refuses,wrong_header,a wrong header,--vdd $(IR_MAP_CASES)/wrong_header.csv --vss $(IR_MAP_CASES)/good/VSS.voltage.csv --def $(IR_MAP_OUT)/die.def,wrong_header.csv:1: header is)
	@$(call ir_map_refuses,unparsed_line,a line with five fields,--vdd $(IR_MAP_CASES)/unparsed_line.csv --vss $(IR_MAP_CASES)/good/VSS.voltage.csv --def $(IR_MAP_OUT)/die.def,unparsed_line.csv:3: cannot parse line)
	@$(call ir_map_refuses,no_nodes,a file with a header only,--vdd $(IR_MAP_CASES)/no_nodes.csv --vss $(IR_MAP_CASES)/good/VSS.voltage.csv --def $(IR_MAP_OUT)/die.def,has no nodes)
	@$(call ir_map_refuses,vdd_above_supply,a VDD node above the supply,--vdd $(IR_MAP_CASES)/vdd_above_supply.csv --vss $(IR_MAP_CASES)/good/VSS.voltage.csv --def $(IR_MAP_OUT)/die.def,VDD node at 0.712 V lies outside)
	@$(call ir_map_refuses,vss_below_ground,a VSS node below ground,--vdd $(IR_MAP_CASES)/good/VDD.voltage.csv --vss $(IR_MAP_CASES)/vss_below_ground.csv --def $(IR_MAP_OUT)/die.def,VSS node at -0.0012 V lies below ground)
	@$(call ir_map_refuses,outside_die,a node outside the die,--vdd $(IR_MAP_CASES)/outside_die.csv --vss $(IR_MAP_CASES)/good/VSS.voltage.csv --def $(IR_MAP_OUT)/die.def,node of cell_b .* lies outside the die)
	@$(call ir_map_refuses,no_die,a DEF without a die area,$(IR_MAP_GOOD) --def $(IR_MAP_OUT)/no_die.def,has no DIEAREA)
	@if ! python3 scripts/ir_map.py $(IR_MAP_GOOD) --def $(IR_MAP_OUT)/die.def --out $(IR_MAP_OUT)/good.png \
		> $(IR_MAP_OUT)/good.log 2>&1; then \
		echo "TEST FAIL: the IR map failed on the good pair, see $(IR_MAP_OUT)/good.log"; exit 1; \
	elif grep -q "^  worst VDD: 1.000% at x 3.200 um, y 2.100 um$$" $(IR_MAP_OUT)/good.log && \
		grep -q "^  worst VSS: 0.500% at x 7.400 um, y 1.200 um$$" $(IR_MAP_OUT)/good.log && \
		grep -q "^     1.000% ( 7.000 mV) at x 3.00-4.00 um, y 2.00-3.00 um, 2 nodes, worst cell_b$$" $(IR_MAP_OUT)/good.log && \
		head -c 8 $(IR_MAP_OUT)/good.png | od -An -tx1 | grep -q "89 50 4e 47 0d 0a 1a 0a"; then \
		echo "TEST PASS: the IR map drew the good pair with its worst nodes and bin"; \
	else \
		echo "TEST FAIL: the IR map gave other figures for the good pair, see $(IR_MAP_OUT)/good.log"; exit 1; \
	fi

ci-place:
	$(MAKE) --no-print-directory floorplan-acl_tree
	$(MAKE) --no-print-directory place-acl_tree
	$(MAKE) --no-print-directory check-acl_tree report-acl_tree

# Each check must refuse a broken copy of its input on the placed acl_tree:
# the settings with a top routing layer of M6, and the SDC with the result
# port misspelt. The floorplan check must also refuse the placed top with
# one tree turned and the clock channel widened.
FAULT_DIR := $(WORK)/check-fault
test-checks:
	@mkdir -p $(FAULT_DIR)
	sed 's/^export MAX_ROUTING_LAYER .*/export MAX_ROUTING_LAYER   = M6/' flow/acl_tree/config.mk > $(FAULT_DIR)/config.mk
	@if $(subst $(CURDIR)/flow/acl_tree/config.mk,$(abspath $(FAULT_DIR))/config.mk,$(call orfs,acl_tree)) \
		run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=fault_floorplan > $(FAULT_DIR)/floorplan.log 2>&1; then \
		echo "TEST FAIL: the floorplan check passed a top layer of M6"; exit 1; \
	elif grep -q "MAX_ROUTING_LAYER is M6, the specification's top layer is M5" $(FAULT_DIR)/floorplan.log; then \
		echo "TEST PASS: the floorplan check refused a top layer of M6"; \
	else \
		echo "TEST FAIL: the floorplan check failed for another reason, see $(FAULT_DIR)/floorplan.log"; exit 1; \
	fi
	sed 's/get_ports tree_result\*\]$$/get_ports tree_results*]/' constraints/acl_tree.sdc > $(FAULT_DIR)/acl_tree.sdc
	@if $(call orfs,acl_tree) SDC_FILE=$(abspath $(FAULT_DIR))/acl_tree.sdc \
		run RUN_SCRIPT=$(CURDIR)/flow/lib/check_place.tcl RUN_LOG_NAME_STEM=fault_place > $(FAULT_DIR)/place.log 2>&1; then \
		echo "TEST FAIL: the placement check passed a query that matches nothing"; exit 1; \
	elif grep -q "constraint matches nothing: get_ports tree_results" $(FAULT_DIR)/place.log && \
		grep -q "unconstrained endpoints" $(FAULT_DIR)/place.log; then \
		echo "TEST PASS: the placement check refused the misspelt result port"; \
	else \
		echo "TEST FAIL: the placement check failed for another reason, see $(FAULT_DIR)/place.log"; exit 1; \
	fi
	$(call orfs,plaster_acl) run RUN_SCRIPT=$(CURDIR)/scripts/fault_top.tcl RUN_LOG_NAME_STEM=fault_top > $(FAULT_DIR)/top.log 2>&1
	@if $(call orfs,plaster_acl) CHECK_STAGE=fault_place \
		run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=fault_top_floorplan > $(FAULT_DIR)/top_floorplan.log 2>&1; then \
		echo "TEST FAIL: the floorplan check passed a turned tree and a 14.8 um channel"; exit 1; \
	elif grep -q "partition u_tree0 is R0, the target is MX" $(FAULT_DIR)/top_floorplan.log && \
		grep -q "channel of 14.800 um between u_tree0 and u_tree2" $(FAULT_DIR)/top_floorplan.log; then \
		echo "TEST PASS: the floorplan check refused the turned tree and the wide channel"; \
	else \
		echo "TEST FAIL: the floorplan check failed for another reason, see $(FAULT_DIR)/top_floorplan.log"; exit 1; \
	fi

# Reset and scan checks

.PHONY: check-four-state check-scan-shift test-four-state test-scan-shift $(addprefix check-scan-shift-,$(BLOCKS))
.PHONY: check-staging-proof test-staging-proof

check-four-state:
	scripts/four_state.sh

# The hold waiver on the leaf memories' low half rests on this proof
check-staging-proof:
	scripts/prove_staging.sh

# The proof must fail on RTL in which the leaf memory gate may open with the
# staging gate
test-staging-proof:
	@mkdir -p $(CHECK_FAULTS)
	sed 's/(leaf_enable & ~staging_enable)/(leaf_enable)/' rtl/acl_leaf_slot.v > $(CHECK_FAULTS)/acl_leaf_slot.v
	! cmp -s rtl/acl_leaf_slot.v $(CHECK_FAULTS)/acl_leaf_slot.v
	@if scripts/prove_staging.sh --replace $(CHECK_FAULTS)/acl_leaf_slot.v > $(CHECK_FAULTS)/staging.log 2>&1; then \
		echo "TEST FAIL: the staging proof passed a memory write beside a staging change"; exit 1; \
	elif grep -q "model found: FAIL" build/checks/staging/slot0.log; then \
		echo "TEST PASS: the staging proof found a counterexample"; \
	else \
		echo "TEST FAIL: the staging proof failed for another reason, see $(CHECK_FAULTS)/staging.log"; exit 1; \
	fi

$(addprefix check-scan-shift-,$(BLOCKS)): check-scan-shift-%:
	WORK=$(WORK) VARIANT=$(VARIANT) THREADS=$(THREADS) scripts/scan_shift.sh $*

check-scan-shift: $(addprefix check-scan-shift-,$(BLOCKS))

# Each check must refuse a broken input: RTL in which res_valid keeps its
# value through the core reset, or in which the status copy loses its reset,
# and a placed acl_merge with one chain cut or one scan enable tied low.
CHECK_FAULTS := build/checks/faults
test-four-state:
	@mkdir -p $(CHECK_FAULTS)
	sed 's/^\(\s*\)res_valid <= 1.b0;/\1res_valid <= res_valid;/' rtl/plaster_acl.v > $(CHECK_FAULTS)/plaster_acl.v
	! cmp -s rtl/plaster_acl.v $(CHECK_FAULTS)/plaster_acl.v
	@if scripts/four_state.sh --replace $(CHECK_FAULTS)/plaster_acl.v > $(CHECK_FAULTS)/four_state_valid.log 2>&1; then \
		echo "TEST FAIL: the four-state check passed res_valid without reset"; exit 1; \
	elif grep -q "res_valid unknown" $(CHECK_FAULTS)/four_state_valid.log; then \
		echo "TEST PASS: the four-state check found res_valid unknown"; \
	else \
		echo "TEST FAIL: the four-state check failed for another reason, see $(CHECK_FAULTS)/four_state_valid.log"; exit 1; \
	fi
	sed '/if (link_hold_h) begin/,/else if (copy_event)/{/copy_ack_h <= 1.b0;/d}' rtl/acl_ahb_slave.v > $(CHECK_FAULTS)/acl_ahb_slave.v
	! cmp -s rtl/acl_ahb_slave.v $(CHECK_FAULTS)/acl_ahb_slave.v
	@if scripts/four_state.sh --replace $(CHECK_FAULTS)/acl_ahb_slave.v > $(CHECK_FAULTS)/four_state_copy.log 2>&1; then \
		echo "TEST FAIL: the four-state check passed a status copy without reset"; exit 1; \
	elif grep -q "still waiting for LOOKUP" $(CHECK_FAULTS)/four_state_copy.log; then \
		echo "TEST PASS: the four-state check found STATUS.LOOKUP stuck"; \
	else \
		echo "TEST FAIL: the four-state check failed for another reason, see $(CHECK_FAULTS)/four_state_copy.log"; exit 1; \
	fi

test-scan-shift:
	@mkdir -p $(CHECK_FAULTS)
	@if WORK=$(WORK) VARIANT=$(VARIANT) scripts/scan_shift.sh acl_merge --fault SI 1 > $(CHECK_FAULTS)/scan_cut.log 2>&1; then \
		echo "TEST FAIL: the scan shift check passed a cut chain"; exit 1; \
	elif grep -q "acl_merge chain 1: broken" $(CHECK_FAULTS)/scan_cut.log && \
		grep -q "^chain 1: traced -1, measured none" $(CHECK_FAULTS)/scan_cut.log; then \
		echo "TEST PASS: the scan shift check found chain 1 cut"; \
	else \
		echo "TEST FAIL: the scan shift check failed for another reason, see $(CHECK_FAULTS)/scan_cut.log"; exit 1; \
	fi
	@if WORK=$(WORK) VARIANT=$(VARIANT) scripts/scan_shift.sh acl_merge --fault SE 0 > $(CHECK_FAULTS)/scan_enable.log 2>&1; then \
		echo "TEST FAIL: the scan shift check passed a flop out of shift mode"; exit 1; \
	elif grep -q "^chain 0: traced [0-9]*, measured none" $(CHECK_FAULTS)/scan_enable.log; then \
		echo "TEST PASS: the scan shift check found a flop out of shift mode on chain 0"; \
	else \
		echo "TEST FAIL: the scan shift check failed for another reason, see $(CHECK_FAULTS)/scan_enable.log"; exit 1; \
	fi
