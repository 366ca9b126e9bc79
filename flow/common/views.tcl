source $::env(SCRIPTS_DIR)/util.tcl
source $::env(FLOW_DIR)/common/extract.tcl
source $::env(FLOW_DIR)/checks/wires.tcl
source $::env(FLOW_DIR)/views/antenna.tcl

# ONE CORNER
# Each view is written in a session that has only its own corner, because with
# several corners loaded every view gets the slow corner's clock-to-output.
set view_corner $::env(CORNERS)
if {[llength $view_corner] != 1} {
  utl::error FLW 990 "Views need exactly one corner, not '$view_corner'"
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
read_sdc $::env(VIEWS_SDC)
extract_corners $view_corner $::env(RESULTS_DIR)/views
read_spef $::env(RESULTS_DIR)/views_$view_corner.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# VIEWS
write_timing_model -scene $view_corner $::env(VIEWS_DIR)/$::env(DESIGN_NAME)_$view_corner.lib
if {$view_corner eq "slow"} {
  set lef $::env(VIEWS_DIR)/$::env(DESIGN_NAME).lef
  write_abstract_lef -bloat_occupied_layers $lef
  add_antenna_figures $lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)]
}
