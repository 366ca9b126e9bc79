# The top places its pins after the macros, since the slice chains' ports line up
# with the slices' own scan pins.
source $::env(FLOW_DIR)/common/row_offset.tcl
source $::env(FLOW_DIR)/common/scan_swap.tcl

# CONSTRAINTS ON THE SCAN FLOPS
read_sdc $::env(FLOW_SDC)
