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
# Synthesis follows the RTL and the SDC. A change of a synthesis setting needs
# 'make slice-clean' first, since the settings files also carry every later stage.
SYNTH_INPUTS = $(SLICE_JSON) flow/rmu_slice/flow.sdc flow/rmu_slice/func.sdc
FLOORPLAN_INPUTS = $(SLICE_CONFIG) $(COMMON)/settings.mk $(addprefix $(COMMON)/,tracks.tcl routing_layers.tcl post_floorplan.tcl row_offset.tcl reserved_tracks.tcl \
	pins.tcl scan_swap.tcl macros.tcl rows.tcl reserved.tcl post_pdn.tcl pdn_jumpers.tcl) flow/rmu_slice/pdn.tcl
PLACE_INPUTS = $(addprefix $(COMMON)/,post_global_place.tcl scan_stitch.tcl post_resize.tcl padding.tcl)
CTS_INPUTS = $(COMMON)/post_cts.tcl $(COMMON)/padding.tcl

.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-route slice-final slice-clean slice-ci \
	slice-gate slice-floorplan-check slice-manufacturability slice-timing slice-ir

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

$(SLICE_RESULTS)/3_3_place_gp.odb: $(SLICE_RESULTS)/2_floorplan.odb $(PLACE_INPUTS)
	$(SLICE_ORFS) clean_place
	$(SLICE_ORFS) $(abspath $@)

$(SLICE_RESULTS)/3_place.odb: $(SLICE_RESULTS)/3_3_place_gp.odb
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

slice-clean:
	rm -rf $(SLICE_WORK)

# CHECKS
# Each runs in OpenROAD with the level's ORFS settings on CHECK_STAGE's database
# and fails on its own exit status or on a missing verdict in its report.
CHECK_STAGE ?= 3_place
SLICE_CHECK = $(SLICE_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks/$(1).tcl RUN_LOG_NAME_STEM=check_$(1)_$(CHECK_STAGE) \
	CHECK_ODB=$(abspath $(SLICE_RESULTS))/$(CHECK_STAGE).odb CHECK_REPORT=$(abspath $(SLICE_REPORTS))/check_$(1)_$(CHECK_STAGE).txt
SLICE_VERDICT = grep -q "$(2) PASS" $(SLICE_LOGS)/check_$(1)_$(CHECK_STAGE).log || \
	{ echo "$(SLICE_LOGS)/check_$(1)_$(CHECK_STAGE).log has no $(2) PASS"; exit 1; }

slice-gate:
	$(call SLICE_CHECK,ci_gate)
	$(call SLICE_VERDICT,ci_gate,CI GATE)
	test -s $(SLICE_REPORTS)/check_ci_gate_$(CHECK_STAGE).txt

slice-floorplan-check:
	$(call SLICE_CHECK,floorplan)
	$(call SLICE_VERDICT,floorplan,FLOORPLAN CHECK)

slice-manufacturability:
	$(call SLICE_CHECK,manufacturability)
	$(call SLICE_VERDICT,manufacturability,MANUFACTURABILITY)

slice-timing:
	$(call SLICE_CHECK,placed_timing)
	$(call SLICE_VERDICT,placed_timing,PLACED TIMING)

slice-ir:
	$(call SLICE_CHECK,ir_drop)
	$(call SLICE_VERDICT,ir_drop,IR DROP)

# CI: the slice through global placement, then the gate and the floorplan check.
slice-ci: $(SLICE_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory slice-gate slice-floorplan-check CHECK_STAGE=3_3_place_gp
