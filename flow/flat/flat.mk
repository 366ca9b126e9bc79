# FLAT TIMING
# Both levels' sign-off outputs (layout/final.v, parasitics/CORNER.spef), every
# slice copy linked in, one sta session per mode and corner. Leave FLAT_TOP_OUT
# empty to time the slice alone.
FLOW_HOME ?= /opt/orfs/flow
FLAT_SLICE_OUT ?= build/signoff/rmu_slice
FLAT_TOP_OUT ?= build/signoff/rmu
FLAT_DIR ?= build/flat
FLAT_MODES ?= func shift
FLAT_CORNERS ?= slow_1p08V_125C fast_1p32V_m40C
FLAT_SKEW_LIMIT ?= 0.7
FLAT_UNANNOTATED_LIMIT ?= 0
FLAT_SLICE_COPIES ?= 4
FLAT_STDCELL_DIR ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FLAT_JOBS ?= 4
FLAT_TIMEOUT ?= 3600

FLAT_ENV = FLAT_SLICE_OUT=$(FLAT_SLICE_OUT) FLAT_TOP_OUT=$(FLAT_TOP_OUT) FLAT_MODES="$(FLAT_MODES)" \
	FLAT_CORNERS="$(FLAT_CORNERS)" FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT) FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
	FLAT_SLICE_COPIES=$(FLAT_SLICE_COPIES) FLAT_STDCELL_DIR=$(FLAT_STDCELL_DIR) FLAT_JOBS=$(FLAT_JOBS) \
	FLAT_TIMEOUT=$(FLAT_TIMEOUT)

.PHONY: flat-timing flat-timing-bad flat-placed-top

flat-timing:
	$(FLAT_ENV) FLAT_DIR=$(FLAT_DIR) flow/flat/flat.sh

# BAD INPUTS
# Each case must fail, and for its own reason: a slice SPEF missing, a slice SPEF
# that ends after half of its nets, a skew limit below any real tree, a session cut
# off by its time limit. One mode and corner is enough for each.
FLAT_BAD = $(FLAT_DIR)/bad

flat-timing-bad:
	rm -rf $(FLAT_BAD)
	mkdir -p $(FLAT_BAD)/no_spef/layout $(FLAT_BAD)/no_spef/parasitics $(FLAT_BAD)/half_spef/layout $(FLAT_BAD)/half_spef/parasitics
	ln -s $(abspath $(FLAT_SLICE_OUT))/layout/final.v $(FLAT_BAD)/no_spef/layout/final.v
	ln -s $(abspath $(FLAT_SLICE_OUT))/layout/final.v $(FLAT_BAD)/half_spef/layout/final.v
	awk -v nets=$$(grep -c '^\*D_NET' $(FLAT_SLICE_OUT)/parasitics/slow_1p08V_125C.spef) \
	  '/^\*D_NET/ { seen++ } seen <= nets / 2 { print }' $(FLAT_SLICE_OUT)/parasitics/slow_1p08V_125C.spef \
	  > $(FLAT_BAD)/half_spef/parasitics/slow_1p08V_125C.spef
	@for name in no_spef half_spef skew timeout; do \
	  slice=$(FLAT_SLICE_OUT); limit=$(FLAT_SKEW_LIMIT); seconds=$(FLAT_TIMEOUT); \
	  case $$name in \
	    no_spef) slice=$(FLAT_BAD)/no_spef; reason="missing .*/no_spef/parasitics/" ;; \
	    half_spef) slice=$(FLAT_BAD)/half_spef; reason="loaded drivers without parasitics" ;; \
	    skew) limit=0.01; reason="core_clk arrivals spread" ;; \
	    timeout) seconds=1; reason="timed out" ;; \
	  esac; \
	  if $(FLAT_ENV) FLAT_SLICE_OUT=$$slice FLAT_SKEW_LIMIT=$$limit FLAT_TIMEOUT=$$seconds \
	      FLAT_MODES=func FLAT_CORNERS=slow_1p08V_125C FLAT_DIR=$(FLAT_BAD)/$$name.run \
	      flow/flat/flat.sh > $(FLAT_BAD)/$$name.log 2>&1; then \
	    echo "flat timing passed on $$name"; exit 1; \
	  fi; \
	  grep -q "$$reason" $(FLAT_BAD)/$$name.log || { echo "flat timing failed on $$name, but not for '$$reason'"; exit 1; }; \
	  echo "flat timing failed on $$name as expected: $$(grep -m1 "$$reason" $(FLAT_BAD)/$$name.log)"; \
	done

# TOP FROM THE FLOW
# Until the top's sign-off output exists, its netlist and placement-estimated
# parasitics can be taken from a flow database into a folder laid out like one.
# Figures from it are estimates.
FLAT_PLACED_STAGE ?= 4_cts
FLAT_PLACED_ODB ?= build/rmu/results/ihp-sg13g2/rmu/base/$(FLAT_PLACED_STAGE).odb
FLAT_PLACED_SLICE_LIB ?= build/rmu_slice/out/rmu_slice_slow.lib
FLAT_PLACED_TOP = $(FLAT_DIR)/placed_top

flat-placed-top:
	rm -rf $(FLAT_PLACED_TOP)
	mkdir -p $(FLAT_PLACED_TOP)/layout $(FLAT_PLACED_TOP)/parasitics
	FLAT_TOP_ODB=$(abspath $(FLAT_PLACED_ODB)) FLAT_SLICE_LIB=$(abspath $(FLAT_PLACED_SLICE_LIB)) FLOW_HOME=$(FLOW_HOME) \
	  FLAT_TOP_NETLIST=$(abspath $(FLAT_PLACED_TOP))/layout/final.v FLAT_TOP_SPEF=$(abspath $(FLAT_PLACED_TOP))/parasitics/estimate.spef \
	  openroad -no_splash -no_init -threads 1 -exit flow/flat/placed_top.tcl > $(FLAT_PLACED_TOP)/placed_top.log 2>&1 \
	  || { tail -20 $(FLAT_PLACED_TOP)/placed_top.log; exit 1; }
	test -s $(FLAT_PLACED_TOP)/layout/final.v && test -s $(FLAT_PLACED_TOP)/parasitics/estimate.spef
	for corner in $(FLAT_CORNERS); do ln -s estimate.spef $(FLAT_PLACED_TOP)/parasitics/$$corner.spef; done
	echo "netlist and parasitics from $(FLAT_PLACED_ODB), wires estimated from placement" > $(FLAT_PLACED_TOP)/ESTIMATE
