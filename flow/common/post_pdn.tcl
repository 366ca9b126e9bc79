# The blockages come after pdngen, which otherwise drops every rail stack near them.
source $::env(FLOW_DIR)/common/pdn_jumpers.tcl
source $::env(FLOW_DIR)/common/reserved_tracks.tcl
