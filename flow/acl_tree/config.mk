# acl_tree flow settings

PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_LIB     = $(PROJECT_DIR)/flow/lib
BLOCK_DIR    = $(PROJECT_DIR)/flow/acl_tree

export DESIGN_NAME     = acl_tree
export DESIGN_NICKNAME = acl_tree
export PLATFORM        = asap7

# Design
# The B1 variant is synthesised from the patched copy in build/b1
RTL_DIR            ?= $(PROJECT_DIR)/rtl
export VERILOG_FILES = $(addprefix $(RTL_DIR)/, \
	acl_tree.v acl_node_step.v acl_rule_match.v acl_leaf_slot.v acl_leaf_select.v \
	acl_compare.v acl_clock_gate.v \
	acl_sram_128x64.v acl_sram_256x64.v acl_sram_256x128.v)
export SDC_FILE = $(PROJECT_DIR)/constraints/acl_tree.sdc

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	$(PLATFORM_DIR)/lef/fakeram_256x64.lef \
	$(PLATFORM_DIR)/lef/fakeram7_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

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
export CORE_UTILIZATION    = 52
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
export MAX_ROUTING_LAYER   = M5

# Placement
export PLACE_DENSITY                  = 0.60
export PRE_GLOBAL_PLACE_SKIP_IO_TCL   = $(BLOCK_DIR)/place.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_LIB)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL          = $(FLOW_LIB)/spares.tcl
export SCAN_CHAINS                    = clk:0 clk:1

# Spare cells
# The compare stage gets a cluster of its own with a majority gate and an
# inverter for each slot whose hit the B1 deny override masks.
export SPARE_AREA_PERCENT = 2.8
export SPARE_BESIDE       = *hit_11* *class_11* *priority_11* *action_11*
export SPARE_COMPARATORS  = 4
# Clock the spare flops on the functional tree (leaf, see spares.tcl).
# As ordinary sinks they put a 96 fF level-1 wire into the register
# tree, whose registers then ran 350 ps late.
export SPARE_CLOCK        = leaf
# A spare flop further than this from its leaf flop is reached through a
# chain of clock buffers at this spacing (hang_spare_clock.tcl).
export SPARE_CLOCK_STEP   = 40
# Every spare flop gets a relay at its leaf flop. Twelve spare flops on
# stubs shared one register leaf with the slots' match registers, and their
# clock slew reached 296 ps at the slow corner.
export SPARE_CLOCK_RELAYS = 1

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
export HOLD_BUFFER_CELL       = HB4xp67_ASAP7_75t_R
export MEMORY_HOLD_MARGIN     = 50
# Repair setup with 10 ps in hand, because sign-off's extraction read the
# merge's command inputs 4.6 ps worse than the flow's final report.
export SETUP_SLACK_MARGIN     = 10
export CLOCK_SDC_FILE         = $(SDC_FILE)
export POST_CTS_TCL           = $(BLOCK_DIR)/clock.tcl
# Clock each slot's match registers 60 ps ahead of the tree result
# registers at the clock tree stage (skew_launch.tcl). The global routes
# add up to 70 ps to the gated branches that the placement estimate does
# not see. The slots' free match and class registers are split off their
# leaf into a clock buffer of their own.
export LAUNCH_GATES           = *u_gate_match.u_icg
export LAUNCH_REGISTERS       = *match_10* *class_10*
export LAUNCH_CAPTURE         = hit_11* class_11* priority_11* action_11*
export LAUNCH_LEAD            = 60

# Global route
# Slew, load and timing are repaired on the global routes. Without it the
# routed stage-8 bus kept its placement buffers, and one flop drove 52.5 fF
# with a slew of 1.65 ns (setup -833.5 ps); on the global routes the repair
# took setup from -943.6 to -31.1 ps.
export PRE_GLOBAL_ROUTE_TCL    = $(BLOCK_DIR)/fastroute.tcl
export POST_GLOBAL_ROUTE_TCL   = $(BLOCK_DIR)/global_repair.tcl

# Detailed route
# The router stops after 24 iterations. In the sixth pass it reached 15
# violations at iteration 23 and kept them for four more, at 2 to 5 minutes
# an iteration. The mend step (route_mend.tcl) then routes the nets around
# each violation again in a session of its own, and fails when any is left,
# so no database with violations goes on to sign-off.
export DETAILED_ROUTE_END_ITERATION = 24
export MEND_REACH                   = 0
export MEND_ROUNDS                  = 2

# Timing ECO
# Swap threshold voltages only. The full ECO's buffers and their wires sent
# the detailed router through the whole routed block again (20,565
# violations in its first iteration).
export ECO_SWAP_ONLY = 1

# Abstract
# The views are written one corner per session, and sign-off also reads a
# typical one.
export ABSTRACT_SOURCE   = 4_cts
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Reports
export RESERVE_FROM = *match_10* *class_10* *priority_10* *action_10*
export RESERVE_TO   = *hit_11* *class_11* *priority_11* *action_11*

# Layout
# The kit ships no layout of its memories, so the merge of the final GDS must
# accept an empty cell for every fakeram master.
export GDS_ALLOW_EMPTY = fake.*
