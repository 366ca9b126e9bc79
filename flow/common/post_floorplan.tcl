source $::env(FLOW_DIR)/common/row_offset.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
