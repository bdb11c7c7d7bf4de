# plaster_acl flow settings

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_LIB     = $(PROJECT_DIR)/flow/lib
BLOCK_DIR    = $(PROJECT_DIR)/flow/plaster_acl
VIEWS        = $(WORK_HOME)/results/asap7

export DESIGN_NAME     = plaster_acl
export DESIGN_NICKNAME = plaster_acl
export PLATFORM        = asap7

# Design
# The partitions come in as hardened blocks, so only the top's own RTL is
# read. The B1 variant is synthesised from the patched copy in build/b1.
RTL_DIR             ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
	plaster_acl.v acl_reset_host.v acl_reset_core.v acl_reset_sync.v acl_sync.v \
	acl_ahb_slave.v acl_update_engine.v acl_key_crossbar.v acl_byte_select.v \
	acl_status.v acl_clock_gate.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/plaster_acl.sdc

export ADDITIONAL_LEFS = $(VIEWS)/acl_tree/$(FLOW_VARIANT)/acl_tree.lef \
	$(VIEWS)/acl_merge/$(FLOW_VARIANT)/acl_merge.lef
export ADDITIONAL_LIBS = $(VIEWS)/acl_tree/$(FLOW_VARIANT)/acl_tree_slow.lib \
	$(VIEWS)/acl_merge/$(FLOW_VARIANT)/acl_merge_slow.lib

# Library
# The first threshold voltage listed gives the flops and the clock buffers.
export CORNER         = WC
export ASAP7_USE_VT   = LVT RVT SLVT
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) \
	$(VIEWS)/acl_tree/$(FLOW_VARIANT)/acl_tree_fast.lib \
	$(VIEWS)/acl_merge/$(FLOW_VARIANT)/acl_merge_fast.lib

# Synthesis
export ABC_CLOCK_PERIOD_IN_PS = 1000
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export ABC_AREA              ?= 0
export SYNTH_CANONICALIZE_TCL = $(FLOW_LIB)/list_kept.tcl

# Floorplan
# floorplan.tcl replaces the stock outline with one derived from the
# partition outlines, so the utilization below only starts the stage.
export CORE_UTILIZATION    = 20
export CORE_MARGIN         = 2.16
export MACRO_ROWS_HALO_X   = 2.16
export MACRO_ROWS_HALO_Y   = 1.08
export MACRO_PLACE_HALO    = 2.16 1.08
export POST_FLOORPLAN_TCL  = $(BLOCK_DIR)/floorplan.tcl
# The key crossbar band is sized at this density of its synthesised area
# (62.64 um high at 0.5). Its M2 demand at global route reaches twice the
# tracks in places, and the detailed router needs three iterations to get
# below 2,000 violations there.
export CROSSBAR_DENSITY    = 0.5
export PDN_TCL             = $(BLOCK_DIR)/pdn.tcl
# The west edge carries 912 inputs in about 300 um, so its pins use two
# horizontal layers.
export IO_PLACER_H         = M4 M6
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Placement
export PLACE_DENSITY                  = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL   = $(BLOCK_DIR)/place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_LIB)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL          = $(BLOCK_DIR)/repair.tcl
export SCAN_CHAINS                    = clk:10 clk:11 hclk:12
export SCAN_EXCLUDE                   = *u_reset_sync_*

# Spare cells
# The core status word gets a cluster of its own for the no-match flag of
# the B1 revision.
export SPARE_AREA_PERCENT = 2.8
export SPARE_BESIDE       = *u_status.status_word*
export SPARE_COMPARATORS  = 0
# Clock the spare flops on the functional tree (leaf, see spares.tcl).
# As ordinary sinks of the register taps they left 193 clock pins over the
# slew limit in the sixth pass (186 ps at spare_c87). clock.tcl moves each
# to the nearest functional leaf, through clock buffers every
# SPARE_CLOCK_STEP um where the leaf flop is further away.
export SPARE_CLOCK        = leaf
export SPARE_CLOCK_STEP   = 40

# Reports
export REPORT_PATHS_TCL = $(BLOCK_DIR)/report_paths.tcl

# Clock tree
# clock_trunk.tcl lays the clk trunk by hand and hangs the registers on its
# taps, so the tree builder is given only the tap nets, the gated profile
# clocks and hclk. Given no list, it would buffer the trunk again.
export PRE_CTS_TCL            = $(BLOCK_DIR)/clock_trunk.tcl
export CTS_ARGS               = -clk_nets {clk_west clk_east clk_north_west clk_north_east \
	clk_profile_0 clk_profile_1 clk_profile_2 clk_profile_3 hclk} \
	-sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx12f_ASAP7_75t_L -root_buf BUFx24_ASAP7_75t_L

# clock.tcl balances the taps and repairs both corners, once the SDC has
# been read again on the built tree. The stock flow clears SDC_FILE before
# this stage, so the path goes under a name of its own.
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10
# Repair setup with 30 ps in hand. On the tenth pass's top the crossbar's
# profile select lost 53 ps between global and detailed routing (-26.4 to
# -79.0 ps at sign-off).
export SETUP_SLACK_MARGIN     = 30
export CLOCK_SDC_FILE         = $(SDC_FILE)
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl

# Routing
# Let global routing end with a few overflows for the detailed router. The
# first full pass ended with 5 on M4 and M6 of 9 million resources, and the
# stock setting stops the flow there (GRT-0116).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 \
	-verbose -allow_congestion
export PRE_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(BLOCK_DIR)/global_route_repair.tcl
# The detailed router runs to its own limit. In the fourth full pass it
# was stopped after 4 iterations, with 298 violations left in the north-west
# corner, where the crossbar sat under the body bus.
# The mend step after detailed routing (route_mend.tcl) routes the nets
# around any violation again, as does clock_eco.tcl after its own route.
export MEND_REACH  = 0
export MEND_ROUNDS = 2
# The top's grid reaches M7, so M8 and M9 need a resistance before the final
# report's supply analysis. That report also reads the SPEF into each corner
# again, since the stock one reads it once.
export PRE_FINAL_REPORT_TCL  = $(BLOCK_DIR)/final_rc.tcl
export POST_FINAL_REPORT_TCL = $(BLOCK_DIR)/final_timing.tcl

# Timing ECO
# Swap threshold voltages only, so that no wire is routed again. On the
# tenth pass's routed top the swaps took setup from -79.0 to -43.0 ps and
# the total from -4,679.6 to -43.0 ps, and the slew swaps left 80 of 108
# drivers over the limit.
export ECO_SWAP_ONLY = 1

# Layout
# The partitions' routed layouts are merged into the top's GDS. The kit has
# no layout of the memories inside them, so their cells stay empty.
export ADDITIONAL_GDS  = $(VIEWS)/acl_tree/$(FLOW_VARIANT)/6_final.gds \
	$(VIEWS)/acl_merge/$(FLOW_VARIANT)/6_final.gds
export GDS_ALLOW_EMPTY = fake.*
