# REPAIR ON THE LEGAL PLACEMENT
# The slice row holds no placement rows, so the buffers that repair puts along a wire across it
# are legalized into the strips, and the 1.3 mm between them is left on whatever
# drives it. Timing repair therefore runs once more on the legal placement, which
# sizes up those drivers, and the few cells that it adds are legalized.
source $::env(FLOW_DIR)/common/repair.tcl
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
global_connect
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]
estimate_parasitics -placement
