# The flow's constraints: functional, with scan_en and test_mode timed as inputs.
set scan_free 1

# An exception loses every flop that is replaced after it has been read, and the
# scan swap at the floorplan replaces them all. The crossings are therefore left out
# until post_floorplan.tcl has swapped the flops and reads this file again.
set crossings_deferred [expr {![info exists ::scan_swapped]}]
source $::env(FLOW_DIR)/sdc/rmu_func.sdc
