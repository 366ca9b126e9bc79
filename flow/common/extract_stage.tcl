# Extraction in a session of its own, because it drops the router's patches from the
# wires that a later detailed route in the same session would keep.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/extract.tcl
load_design $::env(EXTRACT_ODB) 5_route.sdc
extract_corners $::env(CORNERS) $::env(RESULTS_DIR)/$::env(EXTRACT_STEM)
