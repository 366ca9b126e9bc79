# Extraction in a session of its own, because it drops the router's patches from the
# wires that a later detailed route in the same session would keep. The timing that
# follows is the flow's own figure for the run record, against sign-off's.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(FLOW_DIR)/common/extract.tcl
load_design $::env(EXTRACT_ODB) 5_route.sdc
extract_corners $::env(CORNERS) $::env(RESULTS_DIR)/$::env(EXTRACT_STEM)

# EXTRACTED TIMING
# The parasitics go first, as in sign-off and the ECO rounds, because the SDCs take
# each port's reference register from the clock arrivals when they are read.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(EXTRACT_STEM)_$corner.spef
}
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -violators
