source $::env(FLOW_DIR)/common/padding.tcl
source $::env(FLOW_DIR)/common/sram_clocks.tcl
detach_sram_clocks
