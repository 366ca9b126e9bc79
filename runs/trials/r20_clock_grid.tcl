# Trial after run r20 (runs/r20_release.rst, trials): the second ECO round's clock rerouting
# (flow/common/clock_reroute.tcl) once more on a routed database, on GCells of TRIAL_STEP um
# instead of the flow's 2.4 um.
# Run from the project's root:
#   FLOW_DIR=$PWD/flow TRIAL_IN=final.odb TRIAL_OUT=out.odb TRIAL_DRC=drc.rpt TRIAL_STEP=1.2 \
#   openroad -no_init -exit -threads 4 runs/trials/r20_clock_grid.tcl
# It is not part of the flow.
source $::env(FLOW_DIR)/common/clock_nets.tcl
source $::env(FLOW_DIR)/checks/wires.tcl
source $::env(FLOW_DIR)/common/clock_reroute.tcl
read_db $::env(TRIAL_IN)
load_patches
set offending [clock_nets_off_layers]
puts "TRIAL offending before: [llength $offending]"
foreach net $offending {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  clock_reroute_guides $net
}
set route_args [list -output_drc $::env(TRIAL_DRC) -verbose 1]
detailed_route_fine $route_args [expr {int([[ord::get_db_tech] getDbUnitsPerMicron] * $::env(TRIAL_STEP))}]
set ::patches {}
load_patches
set after [clock_nets_off_layers]
puts "TRIAL offending after: [llength $after]: [join [lmap n $after {$n getName}] {, }]"
write_db $::env(TRIAL_OUT)
