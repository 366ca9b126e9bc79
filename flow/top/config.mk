PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DESIGN_JSON ?= design.json

export DESIGN_NAME = rmu
export DESIGN_NICKNAME = rmu

# SYNTHESIS
# The slice is a hardened partition: its RTL (rtl/slice) stays out of the top's
# synthesis, and each u_sliceN is a cell of the slice's Liberty.
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(filter-out rtl/slice/%,$(shell jq -r '.files[]' $(PROJECT_ROOT)/$(DESIGN_JSON))))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.inc // [] | .[]' $(PROJECT_ROOT)/$(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/flow/top/flow.sdc
export FLOW_SDC = $(PROJECT_ROOT)/flow/top/flow.sdc
export CLOCK_PERIOD_PS = 9708
export MACRO_NAMES = RM_IHPSG13_1P_1024x32_c2_bm_bist

# SLICE VIEWS
# Abstract, one Liberty file a corner and the GDS of the hardened slice.
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/rmu_slice/out
export ADDITIONAL_LEFS += $(SLICE_VIEWS)/rmu_slice.lef
export ADDITIONAL_SLOW_LIBS += $(SLICE_VIEWS)/rmu_slice_slow.lib
export ADDITIONAL_FAST_LIBS += $(SLICE_VIEWS)/rmu_slice_fast.lib
export ADDITIONAL_TYP_LIBS += $(SLICE_VIEWS)/rmu_slice_typ.lib
export ADDITIONAL_GDS += $(SLICE_VIEWS)/final.gds

# FLOORPLAN
# The outline follows the slice's abstract and is derived in the top floorplan note:
# four slices in one row, SLICE_CHANNEL um apart and ROW_END um from the core's east
# and west edges, on a south strip of SOUTH_STRIP um, in a die 3.5 times as wide as it
# is tall. The north strip takes the rest of the height and must keep NORTH_STRIP_MIN
# um, the band under the tile SRAMs that the dispatch lanes need. Row and stripe phases
# against the reserved Metal5 tracks are set by the scripts from the die origin.
SOUTH_STRIP = 151.2
NORTH_STRIP_MIN = 402.2
ROW_END = 48.48
export SLICE_CHANNEL = 28.8
export SLICE_ORIGIN = $(shell awk 'BEGIN {printf "%.2f", 9.6 + $(ROW_END)}') $(SOUTH_STRIP)
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_VIEWS)/rmu_slice.lef 2>/dev/null)
ifeq ($(words $(SLICE_SIZE)),2)
TOP_OUTLINE := $(shell echo $(SLICE_SIZE) | awk -v south=$(SOUTH_STRIP) -v channel=$(SLICE_CHANNEL) -v end=$(ROW_END) '{ \
  width = 2 * 9.6 + 2 * end + 4 * $$1 + 3 * channel; \
  height = int(width / 3.5 / 0.21 + 0.999) * 0.21; \
  printf "%.2f %.2f %.2f %.2f %.2f", width, height, width - 9.6, height - 2.2, height - south - $$2 }')
else
$(error No SIZE in $(SLICE_VIEWS)/rmu_slice.lef, so the top outline cannot be derived)
endif
ifeq ($(shell awk 'BEGIN {print ($(word 5,$(TOP_OUTLINE)) < $(NORTH_STRIP_MIN))}'),1)
$(error The north strip of $(word 5,$(TOP_OUTLINE)) um is under $(NORTH_STRIP_MIN) um)
endif
export DIE_AREA = 0 0 $(word 1,$(TOP_OUTLINE)) $(word 2,$(TOP_OUTLINE))
export CORE_AREA = 9.6 3.78 $(word 3,$(TOP_OUTLINE)) $(word 4,$(TOP_OUTLINE))
export RESERVED_ORIGIN_Y = 0
export SRAM_GAP = 3000
export PIN_LAYER = Metal4
export PIN_PITCH = 1.92
export PIN_CENTRE_NORTH = core_clk
export PIN_CENTRE_SOUTH = acc_clk
export PINS_NORTH = core_rst_n test_mode scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] s_axis_*
export PINS_SOUTH = acc_rst_n m_axis_* scan_out[0] scan_out[1] scan_out[2] scan_out[3]
export SLICE_HALO = $(ROW_END) 2
export MACRO_HALO = 10
export MACRO_PIN_BAND = 20
export MACRO_PIN_DENSITY = 40
export STAGE_ROWS = 5
export SOUTH_ANCHORS = u_fifo.* u_collector.* u_acc_reset_sync.*
export SOUTH_BY_BIT = u_fifo.u_memory.* u_fifo.u_read.m_axis_tdata* u_collector.write_data*

# PLACEMENT
export PLACE_DENSITY = 0.60
export SCAN_LOCKUP = sg13g2_dllrq_1

include $(PROJECT_ROOT)/flow/common/settings.mk

# TOP HOOKS
# Settings that the top does not share with the slice come after the common file.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/top/post_floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/top/pins.tcl
export TAPCELL_TCL = $(FLOW_DIR)/top/rows.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/top/post_tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/top/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/top/post_pdn.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/top/post_global_place.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/top/post_resize.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/top/post_detail_place.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/top/pre_global_route.tcl
# The first stage of every synchronizer is named meta. On a bus its index follows an
# escaped bracket in the database, which the common pattern misses.
export SCAN_SYNC_FIRST = *.meta*
# Wires of a millimetre and more are buffered to 60% of Liberty's 2.5 ns slew limit,
# since each stage at the limit costs about 2 ns.
export SLEW_MARGIN = 40
# The tile SRAMs' outputs allow 64 fF at the slow corner, and the placement estimate
# came out about a quarter below the extracted load on their longest nets.
export CAP_MARGIN = 30
export POST_CTS_TCL = $(FLOW_DIR)/top/post_cts.tcl

# GLOBAL ROUTE
# Metal5 is nearly full over the FIFO's word clock trees in the south strip. With the
# clock cells set side by side (clock_abutment.tcl), one GCell there kept one track of
# overflow after the stock 30 rip-up iterations on a trial of run r16's top, and none
# after 33.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 100 -congestion_report_iter_step 5 -verbose
