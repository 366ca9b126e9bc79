VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

# HAND-OFF VIEWS
# Written from the final databases of both levels into VIEWS_DIR, which is outside
# the repository. VIEWS_TOP and VIEWS_SLICE can point at the out/ folder of another run.
VIEWS_TOP ?= build/rmu/out
VIEWS_SLICE ?= build/rmu_slice/out
VIEWS_DIR ?= build/views
VIEWS_THREADS ?= 3
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_CORNERS = slow typ fast
VIEWS_SCRIPTS = $(VIEWS_ROOT)/flow/views

PYTHON_EXE ?= python3
VIEWS_OPENROAD = openroad -no_init -no_splash -exit -threads $(VIEWS_THREADS)
VIEWS_STA = sta -no_splash -exit -threads $(VIEWS_THREADS)

# $(call views_run,LOG,COMMAND) runs a step into its log, with its time at the end.
views_run = /usr/bin/time -f 'elapsed %e s' -a -o $(1) $(2) > $(1) 2>&1 || { tail -n 20 $(1); exit 1; }

# FLOORPLAN SETTINGS
# Read from the top's config, which the checks hold the abstract to.
views_setting = $(strip $(shell sed -n 's/^export $(1) = //p' $(2)))
VIEWS_TOP_SRAMS = $(call views_setting,MACRO_NAMES,$(VIEWS_ROOT)/flow/top/config.mk)
VIEWS_SLICE_SRAMS = $(call views_setting,MACRO_NAMES,$(VIEWS_ROOT)/flow/rmu_slice/config.mk)

# LIBRARIES
VIEWS_PLATFORM = $(FLOW_HOME)/platforms/ihp-sg13g2
VIEWS_SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
VIEWS_CELL_slow = slow_1p08V_125C
VIEWS_CELL_typ = typ_1p20V_25C
VIEWS_CELL_fast = fast_1p32V_m40C
VIEWS_MACRO_slow = slow_1p08V_125C
VIEWS_MACRO_typ = typ_1p20V_25C
VIEWS_MACRO_fast = fast_1p32V_m55C
views_libs = $(VIEWS_PLATFORM)/lib/sg13g2_stdcell_$(VIEWS_CELL_$(1)).lib \
  $(foreach macro,$(2),$(VIEWS_SRAM_DIR)/lib/$(macro)_$(VIEWS_MACRO_$(1)).lib)
views_top_libs = $(call views_libs,$(1),$(VIEWS_TOP_SRAMS)) $(VIEWS_SLICE)/rmu_slice_$(1).lib
views_slice_libs = $(call views_libs,$(1),$(VIEWS_SLICE_SRAMS))

VIEWS_LIBERTY = $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/rmu_$(corner).lib)
VIEWS_MODES = func shift
VIEWS_CONSTRAINTS = $(foreach level,rmu rmu_slice,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(VIEWS_DIR)/sdc/$(level)_$(mode)_$(corner).sdc)))

.PHONY: views views-check
views: $(VIEWS_DIR)/rmu.gds $(VIEWS_DIR)/rmu.lef $(VIEWS_LIBERTY) $(VIEWS_DIR)/rmu_slice.v $(VIEWS_CONSTRAINTS) views-check

# GDS
# The top's GDS is checked cell by cell against the standard cells, the SRAMs and
# the slice, and written again from them where it differs.
$(VIEWS_DIR)/rmu.gds: $(VIEWS_TOP)/final.gds $(VIEWS_SLICE)/final.gds $(VIEWS_SCRIPTS)/gds.py
	mkdir -p $(VIEWS_WORK)
	$(call views_run,$(VIEWS_WORK)/gds.log,$(PYTHON_EXE) $(VIEWS_SCRIPTS)/gds.py --top $(VIEWS_TOP)/final.gds --top-cell rmu \
	  --sources $(VIEWS_PLATFORM)/gds/sg13g2_stdcell.gds \
	  $(foreach macro,$(VIEWS_TOP_SRAMS) $(VIEWS_SLICE_SRAMS),$(VIEWS_SRAM_DIR)/gds/$(macro).gds) $(VIEWS_SLICE)/final.gds \
	  --allow-empty '$(call views_setting,GDS_ALLOW_EMPTY,$(VIEWS_PLATFORM)/config.mk)' --output $@)

# ABSTRACT
# The antenna figures read the LEF of every cell that the top holds.
VIEWS_TOP_LEFS = $(VIEWS_PLATFORM)/lef/sg13g2_stdcell.lef $(foreach macro,$(VIEWS_TOP_SRAMS),$(VIEWS_SRAM_DIR)/lef/$(macro).lef) \
  $(VIEWS_SLICE)/rmu_slice.lef

$(VIEWS_DIR)/rmu.lef: $(VIEWS_TOP)/final.odb $(VIEWS_SCRIPTS)/abstract.tcl $(VIEWS_SCRIPTS)/antenna.tcl \
  $(VIEWS_ROOT)/flow/checks/wires.tcl $(VIEWS_TOP_LEFS)
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_TOP)/final.odb VIEWS_LEF=$@ VIEWS_LEFS="$(VIEWS_TOP_LEFS)" \
	  $(call views_run,$(VIEWS_WORK)/abstract.log,$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/abstract.tcl)

# NETLISTS AND PARASITICS
# One extraction a level, scaled to each corner (flow/common/extract.tcl).
$(VIEWS_DIR)/rmu.v: $(VIEWS_TOP)/final.odb $(VIEWS_SCRIPTS)/parasitics.tcl $(VIEWS_ROOT)/flow/common/extract.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_TOP)/final.odb VIEWS_NETLIST=$@ VIEWS_WORK=$(VIEWS_WORK) VIEWS_DIR=$(VIEWS_DIR) \
	  RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	  $(call views_run,$(VIEWS_WORK)/parasitics_rmu.log,$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/parasitics.tcl)

$(VIEWS_DIR)/rmu_slice.v: $(VIEWS_SLICE)/final.odb $(VIEWS_SCRIPTS)/parasitics.tcl $(VIEWS_ROOT)/flow/common/extract.tcl
	mkdir -p $(VIEWS_WORK)
	VIEWS_ODB=$(VIEWS_SLICE)/final.odb VIEWS_NETLIST=$@ VIEWS_WORK=$(VIEWS_WORK) VIEWS_DIR=$(VIEWS_DIR) \
	  RCX_RULES=$(VIEWS_PLATFORM)/rcx_patterns.rules \
	  $(call views_run,$(VIEWS_WORK)/parasitics_rmu_slice.log,$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/parasitics.tcl)

# TIMING MODEL
# One corner a session, in func, from an SDC without input drivers (func.sdc).
$(VIEWS_DIR)/rmu_%.lib: $(VIEWS_DIR)/rmu.v $(VIEWS_SLICE)/rmu_slice_%.lib $(VIEWS_SCRIPTS)/liberty.tcl $(VIEWS_SCRIPTS)/func.sdc \
  $(VIEWS_ROOT)/flow/sdc/rmu_func.sdc
	VIEWS_CORNER=$* VIEWS_LIBS="$(call views_top_libs,$*)" VIEWS_ODB=$(VIEWS_TOP)/final.odb VIEWS_DIR=$(VIEWS_DIR) \
	  VIEWS_SDC=$(VIEWS_SCRIPTS)/func.sdc \
	  $(call views_run,$(VIEWS_WORK)/liberty_$*.log,$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/liberty.tcl)
	grep -q 'cell ("rmu")' $@ || { echo "$@ holds no rmu cell"; exit 1; }

# CONSTRAINTS
# Each mode as read on its level's final database at each corner, one corner a
# session, written without the project's helper procedures.

VIEWS_MODE_SDC_rmu = $(VIEWS_ROOT)/flow/sdc/rmu_$(1).sdc
VIEWS_MODE_SDC_rmu_slice = $(VIEWS_ROOT)/flow/rmu_slice/$(1).sdc

# $(call views_sdc_rule,LEVEL,MODE,CORNER)
define views_sdc_rule
$(VIEWS_DIR)/sdc/$(1)_$(2)_$(3).sdc: $(VIEWS_DIR)/$(1).v $(call VIEWS_MODE_SDC_$(1),$(2)) $(VIEWS_SCRIPTS)/sdc.tcl
	mkdir -p $$(dir $$@)
	VIEWS_CORNER=$(3) VIEWS_LIBS="$$(call views_$(if $(filter rmu,$(1)),top,slice)_libs,$(3))" \
	  VIEWS_ODB=$$(VIEWS_$(if $(filter rmu,$(1)),TOP,SLICE))/final.odb VIEWS_SPEF=$(VIEWS_DIR)/$(1) \
	  VIEWS_MODE_SDC=$(call VIEWS_MODE_SDC_$(1),$(2)) VIEWS_SDC_OUT=$$@ \
	  $$(call views_run,$(VIEWS_WORK)/sdc_$(1)_$(2)_$(3).log,$(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/sdc.tcl)
endef
$(foreach level,rmu rmu_slice,$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),\
  $(eval $(call views_sdc_rule,$(level),$(mode),$(corner))))))

# CHECKS
# The abstract against the floorplan, and the model's port timing against flat timing
# of the routed top, one corner a session. Each corner's check writes its verdict to
# its log, so that every corner is reported before views-check fails.
VIEWS_TOP_CONFIG = $(VIEWS_ROOT)/flow/top/config.mk

views-check: $(VIEWS_WORK)/abstract_check.log $(VIEWS_WORK)/antenna_check.log \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/model_check_$(corner).log)
	grep -q "ABSTRACT CHECK PASS" $(VIEWS_WORK)/abstract_check.log || { echo "no ABSTRACT CHECK PASS"; exit 1; }
	grep -h "antenna figures:" $(VIEWS_WORK)/antenna_check.log
	grep -q "ANTENNA FIGURES PASS" $(VIEWS_WORK)/antenna_check.log || { echo "no ANTENNA FIGURES PASS"; exit 1; }
	status=0; for corner in $(VIEWS_CORNERS); do \
	  grep -h "largest difference\|tolerance\|MODEL CHECK" $(VIEWS_WORK)/model_check_$$corner.log; \
	  grep -q "MODEL CHECK PASS $$corner" $(VIEWS_WORK)/model_check_$$corner.log || status=1; \
	done; exit $$status

$(VIEWS_WORK)/abstract_check.log: $(VIEWS_DIR)/rmu.lef $(VIEWS_SCRIPTS)/abstract_check.tcl $(VIEWS_TOP_CONFIG)
	CHECK_TECH_LEF=$(VIEWS_PLATFORM)/lef/sg13g2_tech.lef CHECK_LEF=$(VIEWS_DIR)/rmu.lef CHECK_DESIGN=rmu \
	  CHECK_PINS_NORTH='$(call views_setting,PINS_NORTH,$(VIEWS_TOP_CONFIG))' \
	  CHECK_PINS_SOUTH='$(call views_setting,PINS_SOUTH,$(VIEWS_TOP_CONFIG))' \
	  CHECK_PIN_CENTRE_NORTH='$(call views_setting,PIN_CENTRE_NORTH,$(VIEWS_TOP_CONFIG))' \
	  CHECK_PIN_CENTRE_SOUTH='$(call views_setting,PIN_CENTRE_SOUTH,$(VIEWS_TOP_CONFIG))' \
	  CHECK_PIN_LAYER='$(call views_setting,PIN_LAYER,$(VIEWS_TOP_CONFIG))' \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/abstract_check.tcl > $@ 2>&1 || true

$(VIEWS_WORK)/antenna_check.log: $(VIEWS_DIR)/rmu.lef $(VIEWS_SCRIPTS)/antenna_check.tcl $(VIEWS_SCRIPTS)/antenna.tcl
	CHECK_LEF=$(VIEWS_DIR)/rmu.lef CHECK_DESIGN=rmu CHECK_ODB=$(VIEWS_TOP)/final.odb \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/antenna_check.tcl > $@ 2>&1 || true

$(VIEWS_WORK)/model_check_%.log: $(VIEWS_DIR)/rmu_%.lib $(VIEWS_SCRIPTS)/model_check.tcl
	for side in flat model; do \
	  CHECK_SIDE=$$side CHECK_CORNER=$* CHECK_WORK=$(VIEWS_WORK) CHECK_LIBS="$(call views_top_libs,$*)" \
	    CHECK_NETLIST=$(VIEWS_DIR)/rmu.v CHECK_SPEF=$(VIEWS_DIR)/rmu_$*.spef CHECK_SDC=$(VIEWS_SCRIPTS)/func.sdc \
	    CHECK_MODEL=$(VIEWS_DIR)/rmu_$*.lib /usr/bin/time -f 'elapsed %e s' $(VIEWS_STA) $(VIEWS_SCRIPTS)/model_check.tcl || break; \
	done > $@ 2>&1 || true

# The antenna check of the abstracts on a copy of the slice's abstract with one
# input's gate area taken out: it must fail on exactly that pin.
.PHONY: antenna-check-bad
antenna-check-bad: $(VIEWS_SLICE)/rmu_slice.lef $(VIEWS_SLICE)/final.odb $(VIEWS_SCRIPTS)/antenna_check.tcl $(VIEWS_SCRIPTS)/antenna.tcl
	mkdir -p $(VIEWS_WORK)
	awk '/ANTENNAGATEAREA/ && !done { done = 1; next } { print }' $< > $(VIEWS_WORK)/antenna_bad.lef
	CHECK_LEF=$(VIEWS_WORK)/antenna_bad.lef CHECK_DESIGN=rmu_slice CHECK_ODB=$(VIEWS_SLICE)/final.odb \
	  $(VIEWS_OPENROAD) $(VIEWS_SCRIPTS)/antenna_check.tcl > $(VIEWS_WORK)/antenna_bad.log 2>&1 && \
	  { echo "the antenna check passed an abstract with a gate area taken out"; exit 1; } || true
	grep "fault:\|ANTENNA FIGURES" $(VIEWS_WORK)/antenna_bad.log
	grep -q "ANTENNA FIGURES FAIL: 1 faults" $(VIEWS_WORK)/antenna_bad.log
	grep -q "^fault: input .* has no ANTENNAGATEAREA" $(VIEWS_WORK)/antenna_bad.log

# ANTENNA DECK
# check_antennas reads no partial area from the slice abstract, so the slices' own
# metal on a net from the top is judged in the merged GDS by the kit's antenna deck.
# The deck is copied into the work folder and made stricter: a diode counts only where
# the layer being checked already joins it to the gate, while the kit's deck counts one
# that only a higher metal joins. The copy must differ from the kit's in exactly those
# four lines.
VIEWS_ANTENNA_RULES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
VIEWS_DECK_THREADS ?= 4

$(VIEWS_WORK)/antenna_strict.drc: $(VIEWS_ANTENNA_RULES)/antenna.drc
	mkdir -p $(VIEWS_WORK)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(VIEWS_ANTENNA_RULES)'|" $< > $@.new
	test "$$(diff $< $@.new | grep -c '^>')" = 4 || { echo "the stricter antenna deck differs from the kit's in other lines"; exit 1; }
	mv $@.new $@

$(VIEWS_WORK)/antenna_deck.lyrdb: $(VIEWS_DIR)/rmu.gds $(VIEWS_WORK)/antenna_strict.drc
	rm -f $@
	$(call views_run,$(VIEWS_WORK)/antenna_deck.log,klayout -b -r $(VIEWS_WORK)/antenna_strict.drc -rd input=$(abspath $<) \
	  -rd topcell=rmu -rd report=$(abspath $@) -rd threads=$(VIEWS_DECK_THREADS))

.PHONY: antenna-deck antenna-deck-bad
antenna-deck: $(VIEWS_WORK)/antenna_deck.lyrdb $(VIEWS_SCRIPTS)/antenna_deck.py
	$(PYTHON_EXE) $(VIEWS_SCRIPTS)/antenna_deck.py $< --top-cell rmu

# The report reader on a copy of the report with one marker added, and on an empty file.
antenna-deck-bad: $(VIEWS_WORK)/antenna_deck.lyrdb $(VIEWS_SCRIPTS)/antenna_deck.py
	sed "0,/<items>/s##<items><item><category>'Ant.b_Metal3'</category><cell>rmu</cell></item>#" $< > $(VIEWS_WORK)/antenna_deck_bad.lyrdb
	: > $(VIEWS_WORK)/antenna_deck_empty.lyrdb
	for report in antenna_deck_bad antenna_deck_empty; do \
	  $(PYTHON_EXE) $(VIEWS_SCRIPTS)/antenna_deck.py $(VIEWS_WORK)/$$report.lyrdb --top-cell rmu && \
	    { echo "the antenna deck's reader passed $$report.lyrdb"; exit 1; }; \
	done; true
