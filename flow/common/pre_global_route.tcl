source $::env(FLOW_DIR)/common/padding.tcl

# The clock layers are not kept in the database, so they are set again here.
source $::env(FLOW_DIR)/common/routing_layers.tcl
