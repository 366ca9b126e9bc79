# The flow's constraints: functional, with scan_en and test_mode timed as inputs.
set scan_free 1

# An exception loses every flop that is replaced after it has been read, and the
# scan swap at the floorplan replaces them all. The crossings are therefore left out
# while plain flops remain, and post_floorplan.tcl reads this file again after the
# swap.
set crossings_deferred [llength [get_cells -quiet -filter "ref_name == sg13g2_dfrbpq_1" *]]
source $::env(FLOW_DIR)/sdc/rmu_func.sdc
