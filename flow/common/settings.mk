export FLOW_DIR := $(PROJECT_ROOT)/flow
SRAM_DIR := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

export PLATFORM = ihp-sg13g2
export LOAD_ADDITIONAL_FILES = 0

# MACROS
export ADDITIONAL_LEFS += $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS += $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS += $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS += $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS += $(foreach macro,$(MACRO_NAMES),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export ADDITIONAL_LIBS += $(ADDITIONAL_SLOW_LIBS)

# CORNERS
# Every OpenROAD stage times slow and fast together, and synthesis maps against the slow corner.
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = $(CLOCK_PERIOD_PS)
# Flops map to sg13g2_dfrbpq_1 only, so that the scan swap has one pair of masters.
export DONT_USE_CELLS += sg13g2_dfrbp_1 sg13g2_dfrbpq_2 sg13g2_sdfbbp_1

# FLOORPLAN
export MAKE_TRACKS = $(FLOW_DIR)/common/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/common/routing_layers.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/common/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/common/macros.tcl
export TAPCELL_TCL = $(FLOW_DIR)/common/rows.tcl
export POST_PDN_TCL = $(FLOW_DIR)/common/post_pdn.tcl
export MAX_ROUTING_LAYER = Metal5
export MIN_ROUTING_LAYER = Metal2

# PLACEMENT
# Timing-driven global placement stays off with scan flops on IHP.
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/common/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/common/post_resize.tcl
# The detailed placement optimizer moves cells into the pin-access padding of their
# neighbours, which the stage's placement check then stops on (run r10), so padding.tcl
# legalizes again straight after it. Without it, global routing of the r10 slice missed
# setup by 0.920 ns, with it by 0.034 ns.
export ENABLE_DPO = 1
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/common/padding.tcl
export SCAN_FLOP = sg13g2_sdfrbpq_1
export SCAN_CHAINS = 4
# First stages of rmu_sync2 and rmu_reset_sync, which no chain may end on.
export SCAN_SYNC_FIRST = *.meta$$* *.meta\[*

# CLOCK TREE
# Liberty's fanout limit of 8 binds the tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export PRE_CTS_TCL = $(FLOW_DIR)/common/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/common/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/pre_global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/common/post_global_route.tcl
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8
