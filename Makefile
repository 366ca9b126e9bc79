NUM_CORES ?= 4
FLOW_HOME ?= /opt/orfs/flow
PYTHON ?= python3

# SLICE
SLICE_JSON ?= designs/rmu_slice.json
SLICE_WORK ?= build/rmu_slice
SLICE_CONFIG := $(CURDIR)/flow/rmu_slice/config.mk
SLICE_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/rmu_slice/base
SLICE_LOGS = $(SLICE_WORK)/logs/ihp-sg13g2/rmu_slice/base
SLICE_REPORTS = $(SLICE_WORK)/reports/ihp-sg13g2/rmu_slice/base
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) \
	WORK_HOME=$(abspath $(SLICE_WORK)) NUM_CORES=$(NUM_CORES) DESIGN_JSON=$(SLICE_JSON)
SLICE_RTL = $(shell jq -r '.files[]' $(SLICE_JSON))

COMMON = flow/common
SYNTH_INPUTS = $(SLICE_JSON) $(SLICE_CONFIG) $(COMMON)/settings.mk flow/rmu_slice/flow.sdc flow/rmu_slice/func.sdc
FLOORPLAN_INPUTS = $(addprefix $(COMMON)/,tracks.tcl routing_layers.tcl post_floorplan.tcl row_offset.tcl reserved_tracks.tcl \
	pins.tcl scan_swap.tcl macros.tcl rows.tcl reserved.tcl post_pdn.tcl pdn_jumpers.tcl) flow/rmu_slice/pdn.tcl
PLACE_INPUTS = $(COMMON)/scan_stitch.tcl $(COMMON)/padding.tcl
CTS_INPUTS = $(COMMON)/post_cts.tcl $(COMMON)/padding.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-ci slice-checks \
	slice-manufacturability slice-abstract

slice-synth: $(SLICE_RESULTS)/1_synth.odb
slice-floorplan: $(SLICE_RESULTS)/2_floorplan.odb
slice-place: $(SLICE_RESULTS)/3_place.odb
slice-cts: $(SLICE_RESULTS)/4_cts.odb
slice-route: $(SLICE_RESULTS)/5_route.odb
slice-final: $(SLICE_RESULTS)/6_final.odb

# Each stage restarts when its own scripts change, and ORFS then redoes the stages after it.
$(SLICE_RESULTS)/1_synth.odb: $(SYNTH_INPUTS) $(SLICE_RTL)
	@test -f $(SLICE_JSON) || { echo "$(SLICE_JSON) is missing"; exit 1; }
	$(SLICE_ORFS) clean_synth
	$(SLICE_ORFS) synth

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_RESULTS)/1_synth.odb $(FLOORPLAN_INPUTS)
	$(SLICE_ORFS) clean_floorplan
	$(SLICE_ORFS) floorplan

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(SLICE_ORFS) clean_place
	$(SLICE_ORFS) place

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_RESULTS)/3_place.odb $(CTS_INPUTS)
	$(SLICE_ORFS) clean_cts
	$(SLICE_ORFS) cts

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/4_cts.odb
	$(SLICE_ORFS) clean_route
	$(SLICE_ORFS) route

$(SLICE_RESULTS)/6_final.odb: $(SLICE_RESULTS)/5_route.odb
	$(SLICE_ORFS) clean_finish
	$(SLICE_ORFS) finish
