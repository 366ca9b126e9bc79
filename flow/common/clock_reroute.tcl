if {[info commands clock_nets_above_leaves] eq ""} {
  source $::env(FLOW_DIR)/common/clock_nets.tcl
}
if {[info commands wire_shapes] eq ""} {
  source $::env(FLOW_DIR)/checks/wires.tcl
}

# LOWER-LAYER WIRE OUTSIDE THE CELLS
# A segment below Metal4 passes when its centre line lies inside the cells that its
# net connects, as in the manufacturability check.
proc clock_segment_inside_cells {boxes x1 y1 x2 y2} {
  if {$x2 - $x1 >= $y2 - $y1} {
    set half [expr {($y2 - $y1) / 2}]
    lassign [list [expr {$y1 + $half}] [expr {$x1 + $half}] [expr {$x2 - $half}]] across from to
    set spans [lmap box $boxes {
      expr {[$box yMin] <= $across && $across <= [$box yMax] ? [list [$box xMin] [$box xMax]] : [continue]}
    }]
  } else {
    set half [expr {($x2 - $x1) / 2}]
    lassign [list [expr {$x1 + $half}] [expr {$y1 + $half}] [expr {$y2 - $half}]] across from to
    set spans [lmap box $boxes {
      expr {[$box xMin] <= $across && $across <= [$box xMax] ? [list [$box yMin] [$box yMax]] : [continue]}
    }]
  }
  set reach $from
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $reach} break
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  return [expr {$reach >= $to}]
}

proc clock_nets_off_layers {} {
  set offending {}
  foreach net [clock_nets_above_leaves] {
    set boxes [lmap iterm [$net getITerms] {[$iterm getInst] getBBox}]
    foreach shape [wire_shapes $net] {
      lassign $shape layer x1 y1 x2 y2 via
      if {$via || $layer in {Metal4 Metal5}} continue
      if {![clock_segment_inside_cells $boxes $x1 $y1 $x2 $y2]} {
        lappend offending $net
        break
      }
    }
  }
  return $offending
}

# CLOCK GUIDES FOR REROUTING
# The detailed router widens every guide to whole GCells, so lower-layer guides over
# a whole cell let it run along the row to the next sink. Below Metal4 the nets keep
# a via stack over each pin alone. The stack must stay unbroken from Metal1 to Metal4:
# guides that do not join the pin stop the router with DRT-0218 and run it out of
# memory.
proc clock_reroute_guides {net} {
  set tech [ord::get_db_tech]
  set stack [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
  set upper 0
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getRoutingLevel] < 4} {
      odb::dbGuide_destroy $guide
    } else {
      incr upper
    }
  }

  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach layer [lrange $stack 0 3] above [lrange $stack 1 4] {
      set guide [odb::dbGuide_create $net $layer $above [odb::new_Rect {*}[lindex $boxes end]] 0]
      $guide setIsConnectedToTerm 1
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbGuide_create $net [lindex $stack 3] [lindex $stack 4] [odb::new_Rect {*}[lindex $boxes end]] 0
    }
  }
  foreach box $boxes {
    odb::dbGuide_create $net [lindex $stack 4] [lindex $stack 4] [odb::new_Rect {*}$box] 0
  }

  # A net that the global router kept on lower layers gets its bounding box instead.
  if {!$upper && [llength $boxes]} {
    set span [lindex $boxes 0]
    foreach box $boxes {
      set span [list [expr {min([lindex $span 0], [lindex $box 0])}] [expr {min([lindex $span 1], [lindex $box 1])}] \
        [expr {max([lindex $span 2], [lindex $box 2])}] [expr {max([lindex $span 3], [lindex $box 3])}]]
    }
    odb::dbGuide_create $net [lindex $stack 3] [lindex $stack 4] [odb::new_Rect {*}$span] 0
    odb::dbGuide_create $net [lindex $stack 4] [lindex $stack 4] [odb::new_Rect {*}$span] 0
  }
}

# FINE GCELLS
# The router takes its GCells from the database. These nets route on a grid of
# 2.4 um, so that a pin stack widens to 2.4 um rather than 7.2 um, and the flow's
# grid is put back afterwards for the global router.
proc detailed_route_fine {route_args step} {
  set block [ord::get_db_block]
  set grid [$block getGCellGrid]
  set columns {}
  for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
    lappend columns [$grid getGridPatternX $i]
  }
  set rows {}
  for {set i 0} {$i < [$grid getNumGridPatternsY]} {incr i} {
    lappend rows [$grid getGridPatternY $i]
  }
  set die [$block getDieArea]
  $grid resetGrid
  $grid addGridPatternX [$die xMin] [expr {([$die dx] + $step - 1) / $step}] $step
  $grid addGridPatternY [$die yMin] [expr {([$die dy] + $step - 1) / $step}] $step
  set failed [catch {detailed_route {*}$route_args} message options]
  $grid resetGrid
  foreach column $columns {
    $grid addGridPatternX {*}$column
  }
  foreach row $rows {
    $grid addGridPatternY {*}$row
  }
  if {$failed} {
    return -options $options $message
  }
}

# CLOCK NET REROUTING
# Clock nets above the leaf buffers with lower-layer wire outside their cells lose
# their wires and route again on these guides, for a few rounds while any remain.
# Returns the number of nets that still break the rule.
proc reroute_clock_nets {route_args {rounds 3}} {
  set offending [clock_nets_off_layers]
  utl::info FLW 984 "[llength $offending] clock nets above the leaf buffers have lower-layer wire outside their cells"
  for {set round 1} {$round <= $rounds && [llength $offending]} {incr round} {
    foreach net $offending {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      clock_reroute_guides $net
    }
    detailed_route_fine $route_args [expr {[[ord::get_db_tech] getDbUnitsPerMicron] * 12 / 5}]
    set offending [clock_nets_off_layers]
    utl::info FLW 985 "After clock rerouting round $round, [llength $offending] nets have lower-layer wire outside their cells"
  }
  foreach net $offending {
    utl::warn FLW 986 "Clock net [$net getName] keeps lower-layer wire outside its cells"
  }
  return [llength $offending]
}
