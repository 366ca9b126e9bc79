source $::env(FLOW_DIR)/common/reserved_tracks.tcl
source $::env(FLOW_DIR)/common/pins.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl
