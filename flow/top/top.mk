TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_WORK ?= $(TOP_ROOT)/build/rmu
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/rmu/base
TOP_OUT := $(TOP_WORK)/out
TOP_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_ROOT)/flow/top/config.mk \
  WORK_HOME=$(TOP_WORK) FLOW_VARIANT=base NUM_CORES=$(FLOW_THREADS) $(if $(SLICE_VIEWS),SLICE_VIEWS=$(SLICE_VIEWS))

# STAGE INPUTS
# Synthesis follows the RTL, the SDCs and the slice's views. Every floorplan and
# placement script of the top reruns the flow from the floorplan. Stamps of their
# content stand in for their dates.
TOP_SLICE_VIEWS = $(if $(SLICE_VIEWS),$(SLICE_VIEWS),$(TOP_ROOT)/build/rmu_slice/out)
TOP_RTL = $(addprefix $(TOP_ROOT)/,$(shell jq -r '.files[]' $(TOP_ROOT)/design.json))
TOP_SYNTH_INPUTS = $(TOP_ROOT)/design.json $(TOP_RTL) $(wildcard $(TOP_ROOT)/flow/sdc/rmu_*.sdc) \
  $(TOP_ROOT)/flow/sdc/port_budget.tcl \
  $(TOP_ROOT)/flow/top/flow.sdc $(addprefix $(TOP_SLICE_VIEWS)/,rmu_slice.lef rmu_slice_slow.lib rmu_slice_fast.lib rmu_slice_typ.lib)
TOP_ECO_SCRIPTS = $(addprefix $(TOP_ROOT)/flow/top/,eco3.tcl clock_eco.tcl)
TOP_SCRIPTS = $(TOP_ROOT)/flow/top/config.mk $(filter-out $(TOP_ECO_SCRIPTS),$(wildcard $(TOP_ROOT)/flow/top/*.tcl)) \
  $(TOP_ROOT)/flow/common/settings.mk \
  $(filter-out %/eco.tcl %/extract.tcl %/extract_stage.tcl %/views.tcl %/clock_reroute.tcl %/repeaters.tcl,$(wildcard $(TOP_ROOT)/flow/common/*.tcl))

# SLICE VIEWS
# Until the slice has been through its flow, the top is placed with views written
# from an early slice database that already has the final outline and pins. Give
# SLICE_EARLY_RESULTS (the slice flow's results folder) and SLICE_EARLY_STAGE, then
# run the top with SLICE_VIEWS=build/rmu/slice_early/out. Each Liberty view is
# written in a session of its own, so that one corner's clock-to-output does not
# leak into another's.
SLICE_EARLY_STAGE ?= 2_floorplan
SLICE_EARLY_WORK := $(TOP_WORK)/slice_early
SLICE_EARLY_COPY := $(SLICE_EARLY_WORK)/results/ihp-sg13g2/rmu_slice/base
SLICE_EARLY_ORFS = $(MAKE) -j1 --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_ROOT)/flow/rmu_slice/config.mk \
  WORK_HOME=$(SLICE_EARLY_WORK) FLOW_VARIANT=base NUM_CORES=4 ABSTRACT_SOURCE=$(SLICE_EARLY_STAGE)

.PHONY: top-slice-early-views
top-slice-early-views:
	@test -n "$(SLICE_EARLY_RESULTS)" || { echo "SLICE_EARLY_RESULTS names no slice results folder"; exit 1; }
	rm -rf $(SLICE_EARLY_WORK)
	mkdir -p $(SLICE_EARLY_COPY) $(SLICE_EARLY_WORK)/out
	cp $(SLICE_EARLY_RESULTS)/$(SLICE_EARLY_STAGE).odb $(SLICE_EARLY_RESULTS)/$(SLICE_EARLY_STAGE).sdc $(SLICE_EARLY_COPY)/
	for corner in slow fast typ; do \
	  $(SLICE_EARLY_ORFS) CORNERS=$$corner do-generate_abstract || exit 1; \
	done
	cp $(SLICE_EARLY_COPY)/rmu_slice.lef $(SLICE_EARLY_COPY)/rmu_slice_slow.lib \
	  $(SLICE_EARLY_COPY)/rmu_slice_fast.lib $(SLICE_EARLY_COPY)/rmu_slice_typ.lib $(SLICE_EARLY_WORK)/out/

# STAGES
# Each stage leaves its databases in build/rmu/results; the hand-off files go to
# build/rmu/out.
.PHONY: top-synth top-floorplan top-place top-cts top-route top-final
top-synth: $(TOP_OUT)/synth.v
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb
top-place: $(TOP_RESULTS)/3_place.odb
top-cts: $(TOP_RESULTS)/4_cts.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_OUT)/final.odb

$(eval $(call stamp,$(TOP_WORK)/stamps/synth,$(TOP_SYNTH_INPUTS)))
$(eval $(call stamp,$(TOP_WORK)/stamps/floorplan,$(TOP_SCRIPTS)))
$(eval $(call stamp,$(TOP_WORK)/stamps/eco,$(addprefix $(TOP_ROOT)/flow/common/,eco.tcl extract_stage.tcl extract.tcl repair.tcl \
  padding.tcl layer_rc.tcl clock_reroute.tcl clock_nets.tcl repeaters.tcl) $(TOP_ECO_SCRIPTS)))

$(TOP_OUT)/synth.v: $(TOP_WORK)/stamps/synth
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	mkdir -p $(TOP_OUT)
	cp $(TOP_RESULTS)/1_2_yosys.v $@

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_OUT)/synth.v $(TOP_WORK)/stamps/floorplan
	$(TOP_ORFS) clean_floorplan
	$(TOP_ORFS) floorplan

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb
	$(TOP_ORFS) clean_place
	$(TOP_ORFS) place

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS) clean_cts
	$(TOP_ORFS) cts

# Antennas are repaired in the first ECO round, as at the slice.
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/4_cts.odb
	$(TOP_ORFS) clean_route
	$(TOP_ORFS) route SKIP_ANTENNA_REPAIR_POST_DRT=1

$(TOP_RESULTS)/5_4_eco.odb: $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/stamps/eco
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/extract_stage.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  EXTRACT_ODB=5_route.odb EXTRACT_STEM=5_route
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=5_route ECO_SPEF=5_route ECO_OUTPUT=5_4_eco ECO_CLOCK_ROUNDS=0
	test -s $@ || { echo "ECO wrote no $@"; exit 1; }

$(TOP_RESULTS)/5_5_eco2.odb: $(TOP_RESULTS)/5_4_eco.odb
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/extract_stage.tcl RUN_LOG_NAME_STEM=5_5_eco2_extract \
	  EXTRACT_ODB=5_4_eco.odb EXTRACT_STEM=5_4_eco
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_5_eco2 \
	  ECO_INPUT=5_4_eco ECO_SPEF=5_4_eco ECO_OUTPUT=5_5_eco2 ECO_REPEATER_SPAN=0
	test -s $@ || { echo "ECO round 2 wrote no $@"; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/extract_stage.tcl RUN_LOG_NAME_STEM=5_5_eco2_extract_out \
	  EXTRACT_ODB=5_5_eco2.odb EXTRACT_STEM=5_5_eco2

# A third round repairs hold after the second round's clock rerouting, which moved
# the top's clock arrivals (run r10: hold -0.151 ns at fast after it, +0.039 before).
# It first mends the port registers' clock arrivals and the clock pins' slew on the
# routed clock tree (flow/top/eco3.tcl, flow/top/clock_eco.tcl).
$(TOP_RESULTS)/5_6_eco3.odb: $(TOP_RESULTS)/5_5_eco2.odb
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/top/eco3.tcl RUN_LOG_NAME_STEM=5_6_eco3 \
	  ECO_INPUT=5_5_eco2 ECO_SPEF=5_5_eco2 ECO_OUTPUT=5_6_eco3 ECO_CLOCK_ROUNDS=0 ECO_REPEATER_SPAN=0 \
	  TOP_CLOCK_ECO=$(TOP_ROOT)/flow/top/clock_eco.tcl
	test -s $@ || { echo "ECO round 3 wrote no $@"; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/extract_stage.tcl RUN_LOG_NAME_STEM=5_6_eco3_extract_out \
	  EXTRACT_ODB=5_6_eco3.odb EXTRACT_STEM=5_6_eco3

# A last round buffers the nets that the third round's extraction shows over a slew
# or capacitance limit, and writes its input unchanged when there are none.
$(TOP_RESULTS)/5_7_electrical.odb: $(TOP_RESULTS)/5_6_eco3.odb
	rm -f $@
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_7_electrical \
	  ECO_INPUT=5_6_eco3 ECO_SPEF=5_6_eco3 ECO_OUTPUT=5_7_electrical ECO_CLOCK_ROUNDS=0 ECO_MODE=electrical
	test -s $@ || { echo "The electrical round wrote no $@"; exit 1; }
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/common/extract_stage.tcl RUN_LOG_NAME_STEM=5_7_electrical_extract_out \
	  EXTRACT_ODB=5_7_electrical.odb EXTRACT_STEM=5_7_electrical

$(TOP_OUT)/final.odb: $(TOP_RESULTS)/5_7_electrical.odb
	$(TOP_ORFS) clean_finish
	cp $(TOP_RESULTS)/5_7_electrical.odb $(TOP_RESULTS)/6_1_fill.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_RESULTS)/6_1_fill.sdc
	$(TOP_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(TOP_RESULTS)/6_final.odb $(TOP_OUT)/final.odb
	cp $(TOP_RESULTS)/6_final.gds $(TOP_OUT)/final.gds

# CHECKS
# Each check runs with the top's settings on CHECK_STAGE's database, and fails on its
# own exit status or on a missing verdict in its log. Give the same SLICE_VIEWS as the
# run that wrote the database.
TOP_REPORTS := $(TOP_WORK)/reports/ihp-sg13g2/rmu/base
TOP_LOGS := $(TOP_WORK)/logs/ihp-sg13g2/rmu/base
TOP_CHECK = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_ROOT)/flow/checks/$(1).tcl RUN_LOG_NAME_STEM=check_$(1)_$(CHECK_STAGE) \
  CHECK_ODB=$(TOP_RESULTS)/$(CHECK_STAGE).odb CHECK_REPORT=$(TOP_REPORTS)/check_$(1)_$(CHECK_STAGE).txt
TOP_VERDICT = grep -q "$(2) PASS" $(TOP_LOGS)/check_$(1)_$(CHECK_STAGE).log || \
  { echo "$(TOP_LOGS)/check_$(1)_$(CHECK_STAGE).log has no $(2) PASS"; exit 1; }

.PHONY: top-timing top-gate top-floorplan-check top-manufacturability
top-timing:
	$(call TOP_CHECK,placed_timing)
	$(call TOP_VERDICT,placed_timing,PLACED TIMING)

top-gate:
	$(call TOP_CHECK,ci_gate)
	$(call TOP_VERDICT,ci_gate,CI GATE)

top-floorplan-check:
	$(call TOP_CHECK,floorplan)
	$(call TOP_VERDICT,floorplan,FLOORPLAN CHECK)

top-manufacturability:
	$(call TOP_CHECK,manufacturability)
	$(call TOP_VERDICT,manufacturability,MANUFACTURABILITY)
