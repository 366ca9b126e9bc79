# Setup repair before legalization, so that placed timing is judged after sizing.
source $::env(FLOW_DIR)/common/repair.tcl
estimate_parasitics -placement
repair_timing_helper -setup
if {[remove_rebuffer_strings]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering -repair_tns 0
}
global_connect
