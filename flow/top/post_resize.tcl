# Setup repair before legalization, as at the slice. Removing strings of rebuffer
# cells also takes buffers off the top's millimetre-long wires, so design repair runs
# again before the second timing repair, which may buffer.
source $::env(FLOW_DIR)/common/repair.tcl
estimate_parasitics -placement
repair_timing_helper -setup
if {[remove_rebuffer_strings]} {
  estimate_parasitics -placement
  repair_design_helper
  repair_timing_helper -setup -repair_tns 0
}
global_connect
