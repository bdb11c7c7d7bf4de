# Plaster-ACL physical flow

FLOW_HOME ?= /opt/orfs/flow

BLOCKS  := acl_tree acl_merge
VARIANT ?= base
WORK    ?= build/flow
THREADS ?= 4
EXTRA   ?=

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

.PHONY: help ci-place test-checks $(foreach b,$(BLOCKS),synth-$(b) floorplan-$(b) place-$(b) check-$(b) report-$(b) image-$(b) clean-$(b))

help:
	@echo "Targets, for BLOCK in $(BLOCKS):"
	@echo "  synth-BLOCK floorplan-BLOCK place-BLOCK   ORFS stages into $(WORK)"
	@echo "  check-BLOCK                               floorplan, scan and placement checks"
	@echo "  report-BLOCK                              slack, cell counts and Vt mix after placement"
	@echo "  image-BLOCK                               picture of the placed block in runs/"
	@echo "  clean-BLOCK                               remove the variant's results"
	@echo "  ci-place                                  acl_tree through placement, then its checks"
	@echo "  test-checks                               both checks must fail on a broken copy of their input"
	@echo "Variables: VARIANT=$(VARIANT) WORK=$(WORK) THREADS=$(THREADS) EXTRA='ORFS overrides'"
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

$(addprefix clean-,$(BLOCKS)): clean-%:
	$(call orfs,$*) clean_all

$(addprefix check-,$(BLOCKS)): check-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/check_place.tcl RUN_LOG_NAME_STEM=check_place
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

$(addprefix report-,$(BLOCKS)): report-%:
	$(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/report_place.tcl RUN_LOG_NAME_STEM=report_place

$(addprefix image-,$(BLOCKS)): image-%:
	QT_QPA_PLATFORM=offscreen $(call orfs,$*) run RUN_SCRIPT=$(CURDIR)/flow/lib/image.tcl IMAGE=$(CURDIR)/runs/$*-place.png RUN_LOG_NAME_STEM=image

ci-place:
	$(MAKE) --no-print-directory floorplan-acl_tree
	$(MAKE) --no-print-directory place-acl_tree
	$(MAKE) --no-print-directory check-acl_tree report-acl_tree

# Each check must refuse a broken copy of its input on the placed acl_tree:
# the settings with a top routing layer of M6, and the SDC with the result
# port misspelt.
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
