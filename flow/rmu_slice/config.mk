PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
DESIGN_JSON ?= designs/rmu_slice.json

export DESIGN_NAME = rmu_slice
export DESIGN_NICKNAME = rmu_slice

# SYNTHESIS
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.files[]' $(PROJECT_ROOT)/$(DESIGN_JSON)))
export VERILOG_INCLUDE_DIRS = $(addprefix $(PROJECT_ROOT)/,$(shell jq -r '.inc // [] | .[]' $(PROJECT_ROOT)/$(DESIGN_JSON)))
export SDC_FILE = $(PROJECT_ROOT)/flow/rmu_slice/flow.sdc
export FLOW_SDC = $(SDC_FILE)
export CLOCK_PERIOD_PS = 9708
export MACRO_NAMES = RM_IHPSG13_1P_1024x16_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# FLOORPLAN
# row_offset.tcl moves the rows 0.63 um down, half a Metal5 track off the reserved pattern.
# The core reaches 4.8 um from the east and west die edges and 7.56 um from the north
# one, so that the cells and SRAMs after global routing (894,400 um2, run r10) fill
# 51.5% of it, which leaves room for the ECO's growth under the 52% target.
export DIE_AREA = 0 0 1482.24 1198.26
export CORE_AREA = 4.8 11.34 1477.44 1190.7
export RESERVED_ORIGIN_Y = 151.2
export PIN_LAYER = Metal4
export PIN_PITCH = 1.92
export PIN_CENTRE = core_clk
export PINS_NORTH = core_rst_n test_mode scan_en scan_in* t_valid t_type* t_data* t_credit t_done
export PINS_SOUTH = l_request l_credit l_valid l_data* l_last scan_out*
# Per edge: the master, then "centre GAP" or "corners".
export MACROS_NORTH = RM_IHPSG13_1P_1024x16_c2_bm_bist centre 120
export MACROS_SOUTH = RM_IHPSG13_1P_256x32_c2_bm_bist centre 200
export MACRO_HALO = 10
export MACRO_PIN_BAND = 20
export MACRO_PIN_DENSITY = 40
export PDN_TCL = $(PROJECT_ROOT)/flow/rmu_slice/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export UTILIZATION_TARGET = 52
export IR_DROP_PCT = 2.0

include $(PROJECT_ROOT)/flow/common/settings.mk
