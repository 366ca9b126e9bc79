# CI AND TESTS
# Each signoff run gets its own output folder, since a run empties its folder.
SIGNOFF_OUT = build/signoff

.PHONY: picture ci test-model test-engine test-xcheck bench-top bench-slice coverage-top coverage-slice mutants-top mutants-slice \
	outline-check early-slice early-top model

ci: test-model test-engine test-xcheck function-checks slice-ci outline-check early-slice early-top

# The sign-off command's bench, coverage and mutants at both levels, three runs at a
# time, each in a folder of its own.
FUNCTION_CHECKS = mutants-slice mutants-top bench-top bench-slice coverage-top coverage-slice
.PHONY: function-checks
function-checks:
	$(MAKE) --no-print-directory -j 3 --output-sync=target $(FUNCTION_CHECKS)

test-model:
	python3 -m pytest -q tests/test_model.py

test-engine:
	bash tests/engine/run.sh

test-xcheck:
	bash tests/xcheck/run.sh

bench-top:
	signoff run signoff/rmu.toml --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/rmu.bench

bench-slice:
	signoff run signoff/rmu_slice.toml --only lock,design,bench -j $(NUM_CORES) --out $(SIGNOFF_OUT)/rmu_slice.bench

coverage-top:
	signoff run signoff/rmu.toml --only coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/rmu.coverage

coverage-slice:
	signoff run signoff/rmu_slice.toml --only coverage -j $(NUM_CORES) --out $(SIGNOFF_OUT)/rmu_slice.coverage

mutants-top:
	signoff run signoff/rmu.toml --only mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/rmu.mutants

mutants-slice:
	signoff run signoff/rmu_slice.toml --only mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/rmu_slice.mutants

# OUTLINE
# The outline rules of both levels on their settings alone, with no top run. The slice's
# placed cell area is taken from the floorplan check of slice-ci where it has run.
OUTLINE_WORK ?= build/outline

outline-check:
	tclsh flow/checks/outline.tcl $(OUTLINE_WORK) $(slice_REPORTS)/check_floorplan_3_3_place_gp.txt

early-slice: $(slice_RESULTS)/3_3_place_gp.odb
	signoff run signoff/rmu_slice.toml --early $(slice_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES) --out $(SIGNOFF_OUT)/rmu_slice.early

# The top's synthesis needs a slice abstract for the outline, so CI writes one
# from the slice's floorplan, the last stage before placement that saves its SDC.
early-top: $(slice_RESULTS)/3_3_place_gp.odb
	$(MAKE) --no-print-directory top-slice-early-views SLICE_EARLY_RESULTS=$(abspath $(slice_RESULTS)) SLICE_EARLY_STAGE=2_floorplan
	$(MAKE) --no-print-directory top-synth SLICE_VIEWS=$(abspath build/rmu/slice_early/out)
	signoff run signoff/rmu.toml --early build/rmu/out/synth.v -j $(NUM_CORES) --out $(SIGNOFF_OUT)/rmu.early

model:
	$(MAKE) -C model/murphi

# RUN PICTURES
# make picture ODB=build/.../3_place.odb PNG=runs/img/NAME.png
picture:
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(ODB) PICTURE_PNG=$(PNG).full.png openroad -no_init flow/scripts/picture_run.tcl
	convert $(PNG).full.png -resize 900x -colors 16 -strip $(PNG)
	rm -f $(PNG).full.png

# SIGN-OFF
# Both levels to GDS, the sign-off command at each level (the slice first, since the
# top's check of levels reads the slice's run), then the project's own scripts on the
# routed databases and the hand-off views. The slice's sign-off and checks run beside
# the top's flow, and the top's checks and views beside its sign-off. Every step runs,
# and the target fails if any of them failed.
SIGNOFF_JOBS ?= 6
.PHONY: signoff signoff-slice signoff-top signoff-top-checks
signoff:
	$(MAKE) --no-print-directory slice-views
	status=0; \
	$(MAKE) --no-print-directory -j2 -k signoff-slice top-final || status=1; \
	$(MAKE) --no-print-directory -j2 -k signoff-top signoff-top-checks || status=1; \
	$(MAKE) --no-print-directory flat-timing FLAT_SLICE_OUT=$(SIGNOFF_OUT)/rmu_slice FLAT_TOP_OUT=$(SIGNOFF_OUT)/rmu || status=1; \
	exit $$status

signoff-slice:
	status=0; \
	signoff run signoff/rmu_slice.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rmu_slice || status=1; \
	$(MAKE) --no-print-directory slice-manufacturability CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory slice-floorplan-check CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory scan-slice || status=1; \
	exit $$status

signoff-top:
	signoff run signoff/rmu.toml --record -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/rmu

signoff-top-checks:
	status=0; \
	$(MAKE) --no-print-directory top-manufacturability CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory top-floorplan-check CHECK_STAGE=6_final || status=1; \
	$(MAKE) --no-print-directory scan-top || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	$(MAKE) --no-print-directory antenna-deck || status=1; \
	exit $$status
