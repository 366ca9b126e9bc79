# Wire RC fitted to the kit's extraction, per corner, in place of the platform's.
source $::env(FLOW_DIR)/common/layer_rc.tcl
source $::env(FLOW_DIR)/common/padding.tcl
source $::env(FLOW_DIR)/common/sram_clocks.tcl
detach_sram_clocks
