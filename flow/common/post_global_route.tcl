# ANTENNA DIODES
# repair_antennas places diodes without the pin-access padding, so they are legalized again.
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_connect

# CLOCK GUIDES
# The global router keeps clock nets above the leaf buffers on Metal4 and Metal5, but
# its pin tiles reach down to Metal1, and the detailed router then runs pin access
# on Metal2 and Metal3 across the whole tile. The lower guides are cut back to the
# cells that the net connects.
source $::env(FLOW_DIR)/common/clock_nets.tcl
set trimmed 0
foreach net [clock_nets_above_leaves] {
  set cells [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    if {[$layer getRoutingLevel] >= 4} continue
    set box [$guide getBox]
    set via_layer [$guide getViaLayer]
    set to_term [$guide isConnectedToTerm]
    odb::dbGuide_destroy $guide
    foreach cell $cells {
      set x1 [expr {max([$box xMin], [$cell xMin])}]
      set y1 [expr {max([$box yMin], [$cell yMin])}]
      set x2 [expr {min([$box xMax], [$cell xMax])}]
      set y2 [expr {min([$box yMax], [$cell yMax])}]
      if {$x1 < $x2 && $y1 < $y2} {
        set kept [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0]
        $kept setIsConnectedToTerm $to_term
      }
    }
    incr trimmed
  }
}
utl::info FLW 980 "Cut back $trimmed lower-layer guides of clock nets above the leaf buffers"
