source $::env(FLOW_DIR)/common/clock_nets.tcl
source $::env(FLOW_DIR)/common/row_sites.tcl

proc clock_tree_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm Q] ne "NULL"} {
    return 0
  }
  set name [$master getName]
  return [expr {[string match *buf* $name] || [string match *inv* $name] || [string match *gcp* $name]}]
}

# Pin centre from the cell's west edge in an orientation.
proc pin_offset {iterm orient} {
  set box [[$iterm getMTerm] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$orient in {R0 MX}} {
    return $centre
  }
  return [expr {[[[$iterm getInst] getMaster] getWidth] - $centre}]
}

proc span_has_clock_cell {row x1 x2 skip} {
  set y [[$row getBBox] yMin]
  if {![dict exists $::row_cells $y]} {
    return 0
  }
  foreach inst [dict get $::row_cells $y] {
    set box [$inst getBBox]
    if {$inst ne $skip && [$box xMin] < $x2 && [$box xMax] > $x1 && [clock_tree_cell $inst]} {
      return 1
    }
  }
  return 0
}

proc set_cell {inst row x orient} {
  row_cells_remove $inst
  set y [[$row getBBox] yMin]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  dict lappend ::row_cells $y $inst
}

# Of the row's two orientations, the one that brings the pin nearest to x.
proc facing_orient {iterm row x1 target} {
  set best ""
  foreach orient [list [$row getOrient] [mirrored_orient [$row getOrient]]] {
    set distance [expr {abs($x1 + [pin_offset $iterm $orient] - $target)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $orient
      set best_distance $distance
    }
  }
  return $best
}

# Free of every cell, or with push, of every cell that legalization cannot move aside.
proc span_open {block row x1 x2 skip push} {
  if {!$push} {
    return [span_free $block $row $x1 $x2 $skip]
  }
  return [expr {[span_free $block $row $x1 $x2 $skip 1] && ![span_has_clock_cell $row $x1 $x2 $skip]}]
}

# Pins within the other cell, in the same row side by side or in neighbouring rows.
proc joined {first second} {
  set a [[$first getInst] getBBox]
  set b [[$second getInst] getBBox]
  if {[$a yMin] == [$b yMin]} {
    return [expr {[$a xMax] == [$b xMin] || [$b xMax] == [$a xMin]}]
  }
  if {[$a yMax] != [$b yMin] && [$b yMax] != [$a yMin]} {
    return 0
  }
  lassign [$first getAvgXY] found first_x first_y
  lassign [$second getAvgXY] found second_x second_y
  return [expr {$first_x >= [$b xMin] && $first_x <= [$b xMax] && $second_x >= [$a xMin] && $second_x <= [$a xMax]}]
}

# Sets the mover's cell against the anchor's, first on free sites and then over
# movable cells. Returns how, or "" where no room was found.
proc abut_clock_cell {block mover anchor} {
  set inst [$mover getInst]
  set width [[$inst getMaster] getWidth]
  set box [[$anchor getInst] getBBox]
  set row [row_of $block [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$row eq "NULL"} {
    return ""
  }
  lassign [$anchor getAvgXY] found anchor_x anchor_y
  set sides [expr {$anchor_x < ([$box xMin] + [$box xMax]) / 2 ? {west east} : {east west}}]
  set height [expr {[$box yMax] - [$box yMin]}]
  foreach push {0 1} {
    # Beside the anchor in its row
    foreach side $sides {
      set x1 [expr {$side eq "west" ? [$box xMin] - $width : [$box xMax]}]
      if {[span_open $block $row $x1 [expr {$x1 + $width}] $inst $push]} {
        set_cell $inst $row $x1 [facing_orient $mover $row $x1 $anchor_x]
        return [expr {$push ? "pushed" : "beside"}]
      }
    }

    # In the row above or below, each pin within the other's cell
    foreach y [list [$box yMax] [expr {[$box yMin] - $height}]] {
      set other [row_of $block $y $anchor_x]
      if {$other eq "NULL"} continue
      set site [[$other getSite] getWidth]
      set origin [lindex [$other getOrigin] 0]
      set best ""
      foreach orient [list [$other getOrient] [mirrored_orient [$other getOrient]]] {
        set offset [pin_offset $mover $orient]
        set first [expr {$origin + (($anchor_x - $width - $origin) / $site + 1) * $site}]
        for {set x1 $first} {$x1 <= $anchor_x} {incr x1 $site} {
          set pin_x [expr {$x1 + $offset}]
          if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} continue
          set distance [expr {abs($pin_x - $anchor_x)}]
          if {$best ne "" && $distance >= [lindex $best 0]} continue
          if {[span_open $block $other $x1 [expr {$x1 + $width}] $inst $push]} {
            set best [list $distance $x1 $orient]
          }
        }
      }
      if {$best ne ""} {
        set_cell $inst $other [lindex $best 1] [lindex $best 2]
        return [expr {$push ? "pushed" : "stacked"}]
      }
    }
  }
  return ""
}

# Sets both cells side by side at the nearest room in the anchor's row, within reach.
proc abut_clock_pair {block mover anchor reach} {
  set inst [$mover getInst]
  set base [$anchor getInst]
  set box [$base getBBox]
  set row [row_of $block [$box yMin] [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {$row eq "NULL"} {
    return ""
  }
  set site [[$row getSite] getWidth]
  set width [[$inst getMaster] getWidth]
  set total [expr {$width + [$box xMax] - [$box xMin]}]
  lassign [$anchor getAvgXY] found anchor_x anchor_y
  set west [expr {$anchor_x < ([$box xMin] + [$box xMax]) / 2}]
  foreach push {0 1} {
    for {set shift $site} {$shift <= $reach} {incr shift $site} {
      foreach x1 [list [expr {[$box xMin] - $shift}] [expr {[$box xMin] + $shift}]] {
        if {![span_open $block $row $x1 [expr {$x1 + $total}] [list $inst $base] $push]} continue
        # The mover goes on the side of the anchor's pin.
        set base_x [expr {$west ? $x1 + $width : $x1}]
        set_cell $base $row $base_x [$base getOrient]
        set mover_x [expr {$west ? $x1 : $x1 + $total - $width}]
        lassign [$anchor getAvgXY] found anchor_x anchor_y
        set_cell $inst $row $mover_x [facing_orient $mover $row $mover_x $anchor_x]
        return pair
      }
    }
  }
  return ""
}

# CLOCK CELLS SIDE BY SIDE
# Two cells of a clock net above the leaf buffers that stand a few microns apart,
# without abutting in one row, are joined by the detailed router on Metal2 and Metal3
# outside both cells. Of the 102 clock segments below Metal4 on a trial of run r16's
# top with the balance chains in one row, 41 were such hops, mostly between cells in
# neighbouring rows, and each left one more segment at the pin that it reached.
# Every pair of tree cells on such a net whose pins lie within reach is therefore
# set side by side in one row, or one over the other where the pins overlap the
# other cell, so that the hop stays inside the two cells. Pairs that already join
# stay as they are. The others are taken from the root down and nearest first, the
# load moves rather than the driver where it can, and a cell that has been set
# stays where it is. Set cells are locked while legalization moves other cells out
# of their way, and a second round takes the pairs that the first could not set.
proc clock_cell_pairs {reach} {
  set pairs {}
  foreach net [clock_nets_above_leaves] {
    set pins [lmap iterm [$net getITerms] {expr {[clock_tree_cell [$iterm getInst]] ? $iterm : [continue]}}]
    set near {}
    foreach first $pins {
      foreach second $pins {
        if {[$first getInst] eq [$second getInst]} continue
        # One pair each, with the driver first where there is one.
        if {[$second isOutputSignal] || (![$first isOutputSignal] && [[$first getInst] getName] > [[$second getInst] getName])} continue
        lassign [$first getAvgXY] found x1 y1
        lassign [$second getAvgXY] found x2 y2
        set distance [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
        if {$distance <= $reach} {
          lappend near [list $net $distance $first $second]
        }
      }
    }
    lappend pairs {*}[lsort -integer -index 1 $near]
  }
  return $pairs
}

proc settle {settled_name inst} {
  upvar $settled_name settled
  if {![dict exists $settled $inst] && [$inst getPlacementStatus] eq "PLACED"} {
    dict set settled $inst 1
    $inst setPlacementStatus LOCKED
  }
}

proc abut_clock_cells {{reach 20.0} {rounds 2}} {
  set block [ord::get_db_block]
  set reach [ord::microns_to_dbu $reach]
  for {set round 1} {$round <= $rounds} {incr round} {
    row_cells $block
    set pairs [clock_cell_pairs $reach]
    set counts {beside 0 stacked 0 pushed 0 pair 0 kept 0 set 0 left 0}
    set left {}

    # Pairs that already join keep their place.
    set settled {}
    foreach entry $pairs {
      lassign $entry net distance first second
      if {[joined $first $second]} {
        dict incr counts kept
        settle settled [$first getInst]
        settle settled [$second getInst]
      }
    }

    foreach entry $pairs {
      lassign $entry net distance first second
      if {[joined $first $second]} continue
      if {[dict exists $settled [$first getInst]] && [dict exists $settled [$second getInst]]} {
        dict incr counts set
        continue
      }
      set how ""
      set movable {}
      foreach {mover anchor} [list $second $first $first $second] {
        set inst [$mover getInst]
        if {[dict exists $settled $inst] || [$inst getPlacementStatus] ne "PLACED"} continue
        lappend movable $mover
        set how [abut_clock_cell $block $mover $anchor]
        if {$how ne ""} break
      }
      if {$how eq "" && [llength $movable] == 2} {
        set how [abut_clock_pair $block $second $first $reach]
      }
      if {$how eq ""} {
        dict incr counts left
        lappend left [list [[$first getInst] getName] [[$second getInst] getName] [$net getName]]
        continue
      }
      dict incr counts $how
      settle settled [$first getInst]
      settle settled [$second getInst]
    }
    set moves [expr {[dict get $counts beside] + [dict get $counts stacked] + [dict get $counts pushed] + [dict get $counts pair]}]
    utl::info FLW 908 "Clock cell pairs, round $round: [dict get $counts beside] set side by side on free sites,\
      [dict get $counts stacked] one over the other, [dict get $counts pushed] over movable cells,\
      [dict get $counts pair] moved together, [dict get $counts kept] already joined,\
      [dict get $counts set] between cells set by other pairs, [dict get $counts left] left apart"
    detailed_placement
    foreach inst [dict keys $settled] {
      $inst setPlacementStatus PLACED
    }
    if {!$moves} break
  }
  foreach entry $left {
    lassign $entry first second net
    utl::warn FLW 909 "$first and $second on clock net $net stay apart"
  }
  check_placement -verbose
}
