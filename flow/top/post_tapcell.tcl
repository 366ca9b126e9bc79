source $::env(FLOW_DIR)/top/stages.tcl
source $::env(FLOW_DIR)/top/south_anchors.tcl
source $::env(FLOW_DIR)/top/sram_outputs.tcl
