# SCAN SHIFT SIMULATION
# Each target reads a routed database, not the flow: build the level first.
SCAN_SLICE_ODB ?= build/rmu_slice/out/final.odb
SCAN_TOP_ODB ?= build/rmu/out/final.odb

.PHONY: scan-slice scan-top scan-bad

scan-slice:
	bash tests/scan/run.sh slice $(SCAN_SLICE_ODB)

scan-top:
	bash tests/scan/run.sh top $(SCAN_TOP_ODB) $(SCAN_SLICE_ODB)

# Faults put into copies of the slice database must each make the scan test fail.
scan-bad:
	bash tests/scan/bad.sh $(SCAN_SLICE_ODB)
