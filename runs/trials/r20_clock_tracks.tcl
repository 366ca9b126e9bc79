# Trial after run r20 (runs/r20_release.rst, trials): clock nets above the leaf buffers that
# still run below Metal4 are routed again, together with every net whose Metal3 or Metal4
# wire lies over one of their pins (within 0.2 um); nets with ports are left alone.
# TRIAL_PHASES=2 first routes the clock nets alone, with the other nets' pins disconnected,
# and then reconnects and routes those nets.
# Run from the project's root on a routed database:
#   FLOW_DIR=$PWD/flow TRIAL_IN=final.odb TRIAL_OUT=out.odb TRIAL_DRC=drc.rpt TRIAL_PHASES=1 \
#   TRIAL_LAYERS="Metal3 Metal4" openroad -no_init -exit -threads 4 runs/trials/r20_clock_tracks.tcl
# It is not part of the flow.
source $::env(FLOW_DIR)/common/clock_nets.tcl
source $::env(FLOW_DIR)/checks/wires.tcl
source $::env(FLOW_DIR)/common/clock_reroute.tcl
read_db $::env(TRIAL_IN)
set block [ord::get_db_block]
load_patches
set offending [clock_nets_off_layers]
puts "TRIAL offending before: [llength $offending]"
set margin [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 5}]
set boxes {}
foreach net $offending {
  foreach iterm [$net getITerms] {
    set b [$iterm getBBox]
    lappend boxes [list [expr {[$b xMin] - $margin}] [expr {[$b yMin] - $margin}] [expr {[$b xMax] + $margin}] [expr {[$b yMax] + $margin}] [$net getName]]
  }
}
puts "TRIAL pin boxes: [llength $boxes]"
set clocks {}
foreach net $offending { dict set clocks [$net getName] 1 }
set blocking {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getBTerms]]} continue
  if {[dict exists $clocks [$net getName]]} continue
  set hit 0
  foreach shape [wire_shapes $net] {
    lassign $shape layer x1 y1 x2 y2 via
    if {$layer ni $::env(TRIAL_LAYERS)} continue
    foreach box $boxes {
      lassign $box bx1 by1 bx2 by2
      if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} { set hit 1; break }
    }
    if {$hit} break
  }
  if {$hit} { lappend blocking $net }
}
puts "TRIAL blocking nets: [llength $blocking]: [join [lmap n $blocking {$n getName}] {, }]"
foreach net $blocking {
  if {[llength [$net getGuides]] == 0} { puts "TRIAL no guides on [$net getName]" }
  odb::dbWire_destroy [$net getWire]
}
foreach net $offending {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  clock_reroute_guides $net
}
set route_args [list -output_drc $::env(TRIAL_DRC) -verbose 1]
if {$::env(TRIAL_PHASES) == 2} {
  # phase 1: the clock nets alone; the cleared nets are marked special so that the router skips them
  set saved {}
  foreach net $blocking {
    foreach iterm [$net getITerms] { lappend saved [list $iterm $net]; $iterm disconnect }
  }
  detailed_route_fine $route_args [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 12 / 5}]
  set ::patches {}
  load_patches
  set mid [clock_nets_off_layers]
  puts "TRIAL offending after phase 1: [llength $mid]: [join [lmap n $mid {$n getName}] {, }]"
  foreach pair $saved { lassign $pair iterm net; $iterm connect $net }
  detailed_route {*}$route_args
} else {
  detailed_route_fine $route_args [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 12 / 5}]
}
set ::patches {}
load_patches
set after [clock_nets_off_layers]
puts "TRIAL offending after: [llength $after]: [join [lmap n $after {$n getName}] {, }]"
write_db $::env(TRIAL_OUT)
