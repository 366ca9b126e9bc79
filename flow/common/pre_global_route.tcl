# Wire RC fitted to the kit's extraction, per corner, in place of the platform's.
source $::env(FLOW_DIR)/common/layer_rc.tcl
source $::env(FLOW_DIR)/common/padding.tcl

# ORFS reads FASTROUTE_TCL only at the floorplan, so the layers are set again here.
source $::env(FLOW_DIR)/common/routing_layers.tcl

# Antennas are repaired in the global-route hook, where a diode that legalization
# cannot place is reported by name, rather than by the stage's own placement check,
# which stops the stage.
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""
