source $::env(FLOW_DIR)/common/padding.tcl

# ORFS reads FASTROUTE_TCL only at the floorplan, so the layers are set again here.
source $::env(FLOW_DIR)/common/routing_layers.tcl
