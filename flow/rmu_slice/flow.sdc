# The flow's constraints: functional, with scan_en and test_mode timed as boundary inputs.
set scan_free 1
source $::env(FLOW_DIR)/common/port_offsets.tcl
source $::env(DESIGN_DIR)/func.sdc
