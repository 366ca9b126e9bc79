# SRAM CLOCKS
attach_sram_clocks

# CONSTRAINTS
# The SDC is read again now that the tree exists, so that port delays count from the
# mean clock arrival. ORFS drops SDC_FILE before this stage, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# REPAIR
source $::env(FLOW_DIR)/common/repair.tcl
repair_timing_helper
if {[remove_rebuffer_strings]} {
  estimate_parasitics -placement
  repair_timing_helper -skip_buffering
}
detailed_placement
check_placement -verbose
global_connect
