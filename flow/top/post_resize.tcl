# Setup repair before legalization, as at the slice. Its buffer removal, and the
# removal of rebuffer strings after it, can leave the top's millimetre-long wires
# unbuffered, with slews above Liberty's limit. Design repair therefore runs again,
# and the last timing repair keeps the buffers that it adds.
source $::env(FLOW_DIR)/common/repair.tcl
estimate_parasitics -placement
repair_timing_helper -setup
remove_rebuffer_strings
estimate_parasitics -placement
repair_design_helper
repair_timing_helper -setup -skip_buffer_removal
global_connect
