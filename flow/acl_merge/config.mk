# acl_merge flow settings

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_LIB     = $(PROJECT_DIR)/flow/lib
BLOCK_DIR    = $(PROJECT_DIR)/flow/acl_merge

export DESIGN_NAME     = acl_merge
export DESIGN_NICKNAME = acl_merge
export PLATFORM        = asap7

# Design
# The B1 variant is synthesised from the patched copy in build/b1
RTL_DIR            ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
	acl_merge.v acl_merge_compare.v acl_counter_bank.v acl_compare.v \
	acl_clock_gate.v acl_sram_256x64.v acl_regfile_128x64.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/acl_merge.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# Library
# The first threshold voltage listed gives the flops and the clock buffers.
export CORNER       = WC
export ASAP7_USE_VT = LVT RVT SLVT

# Synthesis
# Leave adders and the synth pass's own ABC run to the ABC speed script,
# which maps them faster than the stock FAx1 and HAxp5 map.
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA              ?= 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/list_kept.tcl

# Floorplan
export CORE_UTILIZATION    = 46
export CORE_ASPECT_RATIO   = 0.5
export CORE_MARGIN         = 2.16
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
# The macro placer checks every macro against the core with this halo, even
# when all are fixed and it has nothing to place, so keep it to the keep-out.
export MACRO_PLACE_HALO    = 2.16 1.08
export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/floorplan.tcl
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# Placement
export PLACE_DENSITY                  = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL   = $(FLOW_LIB)/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_LIB)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL          = $(FLOW_LIB)/spares.tcl
export SCAN_CHAINS                    = clk:0 clk:1

# Spare cells
# The compare stage gets a cluster of its own with a majority gate and an
# inverter for each tree whose hit the B1 deny override masks.
export SPARE_AREA_PERCENT = 2.8
export SPARE_BESIDE       = *winner_*_13*
export SPARE_COMPARATORS  = 4
# The compare keeps only the inverted class bits, and a NAND4 gives the
# any-class term from all four in one gate, where the two-input spares
# took three. It is the one xp master in the spares, as no full-drive
# NAND4 exists, and it drives a single majority gate beside it.
export SPARE_BESIDE_EXTRA = NAND4xp75
# Clock the spare flops on the functional tree (tree, see spares.tcl).
# Hung on leaves after the tree, one left a clock pin slew of 63.6 ps
# against 60 ps, while as ordinary sinks the merge passed sign-off.
export SPARE_CLOCK        = tree

# Clock tree
# The tree is repaired at both corners in clock.tcl, once the SDC has been
# read again on the built tree. The stock flow clears SDC_FILE before this
# stage, so the path goes under a name of its own.
export CORNERS                = slow fast
export SLOW_LIB_FILES         = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES         = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SKIP_CTS_REPAIR_TIMING = 1
# Keep each leaf within 30 um. The spare flops on the free-running clock are
# spread over the block, and with the stock diameter one leaf net that took
# them in ran 89 ps, and its flops missed hold by 50 ps.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
	-sink_clustering_max_diameter 30
export HOLD_SLACK_MARGIN      = 15
# Repair setup with 10 ps in hand, because sign-off's extraction read the
# merge's command inputs 4.6 ps worse than the flow's final report.
export SETUP_SLACK_MARGIN     = 10
export CLOCK_SDC_FILE         = $(SDC_FILE)
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl

# Detailed route
# The mend step after detailed routing (route_mend.tcl) routes the nets
# around any violation that the router leaves again.
export MEND_REACH  = 0
export MEND_ROUNDS = 2

# Abstract
# The views are written one corner per session, and sign-off also reads a
# typical one.
export ABSTRACT_SOURCE   = 4_cts
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Reports
export RESERVE_FROM = *tree0_12* *tree1_12* *tree2_12* *tree3_12*
export RESERVE_TO   = *winner_*_13*

# Layout
# The kit ships no layout of its register file, so the merge of the final
# GDS must accept an empty cell for every fakeram and fakeregfile master.
export GDS_ALLOW_EMPTY = fake.*
