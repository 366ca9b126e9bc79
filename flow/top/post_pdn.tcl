# The blockages come after pdngen, which otherwise drops every stack near them.
source $::env(FLOW_DIR)/common/pdn_jumpers.tcl
source $::env(FLOW_DIR)/top/edge_jumpers.tcl
source $::env(FLOW_DIR)/top/sram_stacks.tcl
source $::env(FLOW_DIR)/common/reserved_tracks.tcl
