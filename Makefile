NUM_CORES ?= 4
# Threads of every OpenROAD stage, pinned, since a run repeats exactly only at a fixed count.
FLOW_THREADS = 8
FLOW_HOME ?= /opt/orfs/flow
.DEFAULT_GOAL := ci

# LEVELS
# Each level has its own config under flow/DESIGN/ and builds into build/DESIGN/.
# The top (rmu) is added later by one more LEVEL line with design.json.
slice_DESIGN = rmu_slice
slice_JSON ?= designs/rmu_slice.json
slice_WORK ?= build/rmu_slice

# STAGE INPUTS
# Synthesis follows the RTL and the SDC. A change of a synthesis setting needs
# 'make LEVEL-clean' first, since the settings files also carry every later stage.
COMMON = flow/common
FLOORPLAN_SCRIPTS = $(addprefix $(COMMON)/,settings.mk tracks.tcl routing_layers.tcl post_floorplan.tcl \
	row_offset.tcl pins.tcl scan_swap.tcl macros.tcl rows.tcl reserved.tcl post_pdn.tcl pdn_jumpers.tcl \
	reserved_tracks.tcl)
PLACE_SCRIPTS = $(addprefix $(COMMON)/,post_global_place.tcl scan_stitch.tcl post_resize.tcl repair.tcl padding.tcl)
CTS_SCRIPTS = $(addprefix $(COMMON)/,layer_rc.tcl pre_cts.tcl sram_clocks.tcl post_cts.tcl repair.tcl padding.tcl)
ROUTE_SCRIPTS = $(addprefix $(COMMON)/,layer_rc.tcl pre_global_route.tcl routing_layers.tcl padding.tcl post_global_route.tcl clock_nets.tcl \
	clock_abutment.tcl row_sites.tcl)

# CHECKS
# Each check runs in OpenROAD with the level's ORFS settings on CHECK_STAGE's
# database, and fails on its own exit status or on a missing verdict in its log.
CHECK_STAGE ?= 3_place

# CONTENT STAMPS
# A stage depends on a stamp of its inputs, which is rewritten only when their content
# changes, so that a file with a new date and the same content redoes nothing.
# $(call stamp,FILE,INPUTS) defines the rule for one stamp.
define stamp
$(1): FORCE
	@mkdir -p $$(dir $$@)
	@sha256sum $(2) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@
endef

.PHONY: FORCE
FORCE:

define LEVEL
$(1)_CONFIG := $(CURDIR)/flow/$$($(1)_DESIGN)/config.mk
$(1)_RESULTS = $$($(1)_WORK)/results/ihp-sg13g2/$$($(1)_DESIGN)/base
$(1)_LOGS = $$($(1)_WORK)/logs/ihp-sg13g2/$$($(1)_DESIGN)/base
$(1)_REPORTS = $$($(1)_WORK)/reports/ihp-sg13g2/$$($(1)_DESIGN)/base
$(1)_ORFS = $$(MAKE) -j1 --no-print-directory -C $$(FLOW_HOME) DESIGN_CONFIG=$$($(1)_CONFIG) \
	WORK_HOME=$$(abspath $$($(1)_WORK)) NUM_CORES=$$(FLOW_THREADS) DESIGN_JSON=$$($(1)_JSON)
$(1)_RTL = $$(shell jq -r '.files[]' $$($(1)_JSON))
$(1)_CHECK = $$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/flow/checks/$$(1).tcl RUN_LOG_NAME_STEM=check_$$(1)_$$(CHECK_STAGE) \
	CHECK_ODB=$$(abspath $$($(1)_RESULTS))/$$(CHECK_STAGE).odb \
	CHECK_REPORT=$$(abspath $$($(1)_REPORTS))/check_$$(1)_$$(CHECK_STAGE).txt
$(1)_VERDICT = grep -q "$$(2) PASS" $$($(1)_LOGS)/check_$$(1)_$$(CHECK_STAGE).log || \
	{ echo "$$($(1)_LOGS)/check_$$(1)_$$(CHECK_STAGE).log has no $$(2) PASS"; exit 1; }

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-final $(1)-views $(1)-clean $(1)-ci \
	$(1)-gate $(1)-floorplan-check $(1)-manufacturability $(1)-timing $(1)-ir

$(1)-synth: $$($(1)_RESULTS)/1_synth.odb
$(1)-floorplan: $$($(1)_RESULTS)/2_floorplan.odb
$(1)-place: $$($(1)_RESULTS)/3_place.odb
$(1)-cts: $$($(1)_RESULTS)/4_cts.odb
$(1)-route: $$($(1)_RESULTS)/5_route.odb
$(1)-final: $$($(1)_RESULTS)/6_final.odb

# STAGES
# A stage restarts when the content of its own inputs changes, and ORFS then redoes
# the stages after it.
$(1)_STAMPS = $$($(1)_WORK)/stamps
$(1)_SDC = $$(filter-out %/views.sdc,$$(wildcard flow/$$($(1)_DESIGN)/*.sdc))
$$(eval $$(call stamp,$$($(1)_STAMPS)/synth,$$($(1)_JSON) $$($(1)_RTL) $$($(1)_SDC) flow/sdc/port_budget.tcl \
	$(COMMON)/port_offsets.tcl))
$$(eval $$(call stamp,$$($(1)_STAMPS)/floorplan,$$($(1)_CONFIG) $$(FLOORPLAN_SCRIPTS) flow/$$($(1)_DESIGN)/pdn.tcl))
$$(eval $$(call stamp,$$($(1)_STAMPS)/place,$$(PLACE_SCRIPTS)))
$$(eval $$(call stamp,$$($(1)_STAMPS)/cts,$$(CTS_SCRIPTS)))
$$(eval $$(call stamp,$$($(1)_STAMPS)/route,$$(ROUTE_SCRIPTS)))
$$(eval $$(call stamp,$$($(1)_STAMPS)/eco,$(addprefix $(COMMON)/,eco.tcl extract_stage.tcl extract.tcl repair.tcl padding.tcl \
	layer_rc.tcl clock_reroute.tcl clock_nets.tcl repeaters.tcl)))
$$(eval $$(call stamp,$$($(1)_STAMPS)/views,$(COMMON)/views.tcl $(COMMON)/extract.tcl flow/$$($(1)_DESIGN)/views.sdc \
	flow/$$($(1)_DESIGN)/func.sdc flow/views/antenna.tcl flow/views/antenna_check.tcl flow/checks/wires.tcl))

$$($(1)_RESULTS)/1_synth.odb: $$($(1)_STAMPS)/synth
	@test -f $$($(1)_JSON) || { echo "$$($(1)_JSON) is missing"; exit 1; }
	$$($(1)_ORFS) clean_synth
	$$($(1)_ORFS) synth

$$($(1)_RESULTS)/2_floorplan.odb: $$($(1)_RESULTS)/1_synth.odb $$($(1)_STAMPS)/floorplan
	$$($(1)_ORFS) clean_floorplan
	$$($(1)_ORFS) floorplan

$$($(1)_RESULTS)/3_3_place_gp.odb: $$($(1)_RESULTS)/2_floorplan.odb $$($(1)_STAMPS)/place
	$$($(1)_ORFS) clean_place
	$$($(1)_ORFS) $$(abspath $$@)

$$($(1)_RESULTS)/3_place.odb: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$($(1)_ORFS) place

$$($(1)_RESULTS)/4_cts.odb: $$($(1)_RESULTS)/3_place.odb $$($(1)_STAMPS)/cts
	$$($(1)_ORFS) clean_cts
	$$($(1)_ORFS) cts

# The routing stage's own antenna repair is left out: it put a diode under a supply
# jumper in run r14, which stopped the fill step's placement check (DPL-0033). The
# first ECO round repairs antennas on the routed database with the diodes kept off
# the supply's Metal2 shapes.
$$($(1)_RESULTS)/5_route.odb: $$($(1)_RESULTS)/4_cts.odb $$($(1)_STAMPS)/route
	$$($(1)_ORFS) clean_route
	$$($(1)_ORFS) route SKIP_ANTENNA_REPAIR_POST_DRT=1

# ECO
# Three rounds of repair against parasitics extracted from the routed wires, each routing
# again only the nets that it changes (flow/common/eco.tcl). Each round's input is
# extracted first in a session of its own (flow/common/extract_stage.tcl), which also
# logs the flow's extracted timing of each stage.
$$($(1)_RESULTS)/5_4_eco.odb: $$($(1)_RESULTS)/5_route.odb $$($(1)_STAMPS)/eco
	rm -f $$@
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$(COMMON)/extract_stage.tcl RUN_LOG_NAME_STEM=5_4_eco_extract \
	  EXTRACT_ODB=5_route.odb EXTRACT_STEM=5_route
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$(COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco \
	  ECO_INPUT=5_route ECO_SPEF=5_route ECO_OUTPUT=5_4_eco ECO_CLOCK_ROUNDS=0
	test -s $$@ || { echo "ECO wrote no $$@"; exit 1; }

$$($(1)_RESULTS)/5_5_eco2.odb: $$($(1)_RESULTS)/5_4_eco.odb
	rm -f $$@
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$(COMMON)/extract_stage.tcl RUN_LOG_NAME_STEM=5_5_eco2_extract \
	  EXTRACT_ODB=5_4_eco.odb EXTRACT_STEM=5_4_eco
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$(COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_5_eco2 \
	  ECO_INPUT=5_4_eco ECO_SPEF=5_4_eco ECO_OUTPUT=5_5_eco2 ECO_REPEATER_SPAN=0
	test -s $$@ || { echo "ECO round 2 wrote no $$@"; exit 1; }
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$(COMMON)/extract_stage.tcl RUN_LOG_NAME_STEM=5_5_eco2_extract_out \
	  EXTRACT_ODB=5_5_eco2.odb EXTRACT_STEM=5_5_eco2

# A third round repairs setup against the clock arrivals that the second round's
# clock rerouting left. On run r12's routed slice the chain of rounds gave -0.773 and
# -0.640 ns, and a third round, with 10 cells resized, -0.201 ns.
$$($(1)_RESULTS)/5_6_eco3.odb: $$($(1)_RESULTS)/5_5_eco2.odb
	rm -f $$@
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$(COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_6_eco3 \
	  ECO_INPUT=5_5_eco2 ECO_SPEF=5_5_eco2 ECO_OUTPUT=5_6_eco3 ECO_CLOCK_ROUNDS=0
	test -s $$@ || { echo "ECO round 3 wrote no $$@"; exit 1; }
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$(COMMON)/extract_stage.tcl RUN_LOG_NAME_STEM=5_6_eco3_extract_out \
	  EXTRACT_ODB=5_6_eco3.odb EXTRACT_STEM=5_6_eco3

# A last round buffers the nets that the third round's extraction shows over a slew
# or capacitance limit and, where setup still fails, resizes cells and sets failing
# endpoint flops onto drivers over 100 um away (flow/common/eco.tcl). It writes its
# input unchanged when it has none of these to do.
$$($(1)_RESULTS)/5_7_electrical.odb: $$($(1)_RESULTS)/5_6_eco3.odb
	rm -f $$@
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$(COMMON)/eco.tcl RUN_LOG_NAME_STEM=5_7_electrical \
	  ECO_INPUT=5_6_eco3 ECO_SPEF=5_6_eco3 ECO_OUTPUT=5_7_electrical ECO_CLOCK_ROUNDS=0 ECO_MODE=electrical \
	  ECO_LAST_SIZING=1 ECO_PULL_DISTANCE=100
	test -s $$@ || { echo "The electrical round wrote no $$@"; exit 1; }
	$$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$(COMMON)/extract_stage.tcl RUN_LOG_NAME_STEM=5_7_electrical_extract_out \
	  EXTRACT_ODB=5_7_electrical.odb EXTRACT_STEM=5_7_electrical

# Sign-off reads the synthesized netlist, the final database and the GDS from out/.
$$($(1)_RESULTS)/6_final.odb: $$($(1)_RESULTS)/5_7_electrical.odb
	$$($(1)_ORFS) clean_finish
	cp $$($(1)_RESULTS)/5_7_electrical.odb $$($(1)_RESULTS)/6_1_fill.odb
	cp $$($(1)_RESULTS)/5_route.sdc $$($(1)_RESULTS)/6_1_fill.sdc
	$$($(1)_ORFS) do-6_final.sdc do-6_report do-gds
	mkdir -p $$($(1)_WORK)/out
	cp $$($(1)_RESULTS)/1_2_yosys.v $$($(1)_WORK)/out/synth.v
	cp $$($(1)_RESULTS)/6_final.odb $$($(1)_WORK)/out/final.odb
	cp $$($(1)_RESULTS)/6_final.gds $$($(1)_WORK)/out/final.gds

# VIEWS
# One corner a session (flow/common/views.tcl), from an SDC without input drivers.
$(1)-views: $$($(1)_WORK)/out/$$($(1)_DESIGN).lef

$$($(1)_WORK)/out/$$($(1)_DESIGN).lef: $$($(1)_RESULTS)/6_final.odb $$($(1)_STAMPS)/views
	mkdir -p $$($(1)_WORK)/out
	rm -f $$($(1)_WORK)/out/$$($(1)_DESIGN)*.lib $$@
	for corner in fast typ slow; do \
	  $$($(1)_ORFS) run RUN_SCRIPT=$$(CURDIR)/$(COMMON)/views.tcl RUN_LOG_NAME_STEM=views_$$$$corner CORNERS=$$$$corner \
	    VIEWS_SDC=$$(CURDIR)/flow/$$($(1)_DESIGN)/views.sdc VIEWS_DIR=$$(abspath $$($(1)_WORK))/out || exit 1; \
	  grep -q 'cell ("$$($(1)_DESIGN)")' $$($(1)_WORK)/out/$$($(1)_DESIGN)_$$$$corner.lib || { echo "no $$$$corner view"; exit 1; }; \
	done
	CHECK_LEF=$$@ CHECK_DESIGN=$$($(1)_DESIGN) CHECK_ODB=$$($(1)_RESULTS)/6_final.odb \
	  openroad -no_init -no_splash -exit flow/views/antenna_check.tcl \
	  > $$($(1)_LOGS)/antenna_check.log 2>&1 || { tail -n 20 $$($(1)_LOGS)/antenna_check.log; rm -f $$@; exit 1; }

$(1)-clean:
	rm -rf $$($(1)_WORK)

$(1)-gate:
	$$(call $(1)_CHECK,ci_gate)
	$$(call $(1)_VERDICT,ci_gate,CI GATE)
	test -s $$($(1)_REPORTS)/check_ci_gate_$$(CHECK_STAGE).txt

$(1)-floorplan-check:
	$$(call $(1)_CHECK,floorplan)
	$$(call $(1)_VERDICT,floorplan,FLOORPLAN CHECK)

$(1)-manufacturability:
	$$(call $(1)_CHECK,manufacturability)
	$$(call $(1)_VERDICT,manufacturability,MANUFACTURABILITY)

$(1)-timing:
	$$(call $(1)_CHECK,placed_timing)
	$$(call $(1)_VERDICT,placed_timing,PLACED TIMING)

$(1)-ir:
	$$(call $(1)_CHECK,ir_drop)
	$$(call $(1)_VERDICT,ir_drop,IR DROP)

# CI: through global placement, then the gate and the floorplan check.
$(1)-ci: $$($(1)_RESULTS)/3_3_place_gp.odb
	$$(MAKE) --no-print-directory $(1)-gate $(1)-floorplan-check CHECK_STAGE=3_3_place_gp
endef

$(eval $(call LEVEL,slice))

# TOP LEVEL, CI AND TESTS
include flow/top/top.mk
include flow/views/views.mk
include flow/flat/flat.mk
include tests/scan/scan.mk
include tests/ci.mk
