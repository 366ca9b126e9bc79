# CI AND TESTS
# Each signoff run gets its own output folder, since a run empties its folder.
SIGNOFF_OUT = build/signoff

.PHONY: ci test-model test-engine test-xcheck bench-top bench-slice mutants-top early-slice early-top model

ci: test-model test-engine test-xcheck bench-top bench-slice mutants-top slice-ci early-slice early-top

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

mutants-top:
	signoff run signoff/rmu.toml --only mutants -j $(NUM_CORES) --out $(SIGNOFF_OUT)/rmu.mutants

early-slice: $(slice_RESULTS)/3_3_place_gp.odb
	signoff run signoff/rmu_slice.toml --early $(slice_RESULTS)/3_3_place_gp.odb -j $(NUM_CORES)

early-top: top-synth
	signoff run signoff/rmu.toml --early build/rmu/out/synth.v -j $(NUM_CORES)

model:
	$(MAKE) -C model/murphi
