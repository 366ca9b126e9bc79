# Clock nets above the leaf buffers: from each clock input, every net that drives a
# buffer, an inverter, a clock gate or a partition. SRAM clock pins and flops are
# leaves, and so are the tree builder's dummy loads, whose outputs drive nothing.
proc clock_nets_above_leaves {} {
  set block [ord::get_db_block]
  set pending {}
  foreach bterm [$block getBTerms] {
    if {([$bterm getSigType] eq "CLOCK" || [string match *clk [$bterm getName]]) \
        && [$bterm getIoType] eq "INPUT" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set seen {}
  set upper {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set tree_loads {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      set name [$master getName]
      if {[string match *buf* $name] || [string match *inv* $name] || [string match *gcp* $name] \
          || ([$master isBlock] && ![string match RM_IHPSG13* $name])} {
        set driven 0
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
            set driven 1
          }
        }
        if {$driven || [$master isBlock]} {
          lappend tree_loads $iterm
        }
      }
    }
    if {![llength $tree_loads]} continue
    lappend upper $net
    foreach iterm $tree_loads {
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $upper
}

# CLOCK GUIDES
# The global router keeps clock nets above the leaf buffers on Metal4 and Metal5, but
# its pin tiles reach down to Metal1, and the detailed router then runs pin access
# on Metal2 and Metal3 across the whole tile. Below Metal4 these nets keep a stack of
# Metal1 to Metal4 over each pin only, and every tile that had lower guides keeps a
# Metal4 guide, so that pins in one tile join on Metal4. The detailed router widens
# each guide to whole GCells, so stacks over whole cells (12 um for a clock buffer)
# had joined neighbouring sinks on Metal2 and Metal3. The stack must not be broken:
# a pin guide that does not reach Metal4 stops the router with DRT-0218.
proc trim_clock_guides {} {
  set tech [ord::get_db_tech]
  set stack [lmap name {Metal1 Metal2 Metal3 Metal4} {$tech findLayer $name}]
  set metal5 [$tech findLayer Metal5]
  set nets [clock_nets_above_leaves]
  foreach net $nets {
    set metal4_tiles {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      if {[$guide getLayer] eq [lindex $stack 3]} {
        dict set metal4_tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
    foreach guide [$net getGuides] {
      if {[[$guide getLayer] getRoutingLevel] >= 4} continue
      set box [$guide getBox]
      set tile [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbGuide_destroy $guide
      if {![dict exists $metal4_tiles $tile]} {
        odb::dbGuide_create $net [lindex $stack 3] $metal5 [odb::new_Rect {*}$tile] 0
        dict set metal4_tiles $tile 1
      }
    }
    # Some nets get Metal4 guides alone, and horizontal runs then leave them on Metal3.
    set metal5_tiles {}
    foreach guide [$net getGuides] {
      if {[$guide getLayer] eq $metal5} {
        set box [$guide getBox]
        dict set metal5_tiles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] 1
      }
    }
    foreach tile [dict keys $metal4_tiles] {
      if {![dict exists $metal5_tiles $tile]} {
        odb::dbGuide_create $net $metal5 $metal5 [odb::new_Rect {*}$tile] 0
      }
    }
    foreach iterm [$net getITerms] {
      set pin [$iterm getBBox]
      foreach layer $stack above [concat [lrange $stack 1 end] [list $metal5]] {
        set guide [odb::dbGuide_create $net $layer $above \
          [odb::new_Rect [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] 0]
        $guide setIsConnectedToTerm 1
      }
    }
  }
  utl::info FLW 980 "Lower-layer guides of [llength $nets] clock nets above the leaf buffers cut back to their pins"
}

# CLOCK DETOURS
# Where Metal3 and Metal5 are full, the global router can send a clock net far round
# the crowded tiles: on run r22's top a far channel buffer's net to three leaf buffers
# in the south strip, 519 um of half perimeter, took 5.2 mm up one channel, along the
# north strip and down the next, and its 1 pF put 1.0 ns of wire delay ahead of the
# collector's flops. A clock net above the leaf buffers whose guides cover more than
# twice its pins' half perimeter plus 200 um is given straight guides instead: a
# Metal5 trunk three GCells high along the middle row of its pins, a Metal4 branch
# down each pin's column, and the via stack over each pin, within which the detailed
# router then routes it. On that run's global route the bound took that net alone
# (5.2 mm against 1.24 mm); the next clock net covered 612 um against 919 um, and in
# the slice none came within 200 um of it.

# GCell column or row of a coordinate on one axis of the grid.
proc gcell_index {lines coordinate} {
  set index 0
  foreach line [lrange $lines 1 end] {
    if {$coordinate < $line} break
    incr index
  }
  return $index
}

# Boxes of a net's pins, instance pins and ports alike.
proc net_pin_boxes {net} {
  set boxes {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      set box [$bpin getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Half perimeter of the pins' centres and the length of the GCells that the guides
# cover, both in database units.
proc clock_net_spans {net} {
  set grid [[ord::get_db_block] getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set pitch [expr {[lindex $columns 1] - [lindex $columns 0]}]
  set xs {}
  set ys {}
  foreach box [net_pin_boxes $net] {
    lassign $box x1 y1 x2 y2
    lappend xs [expr {($x1 + $x2) / 2}]
    lappend ys [expr {($y1 + $y2) / 2}]
  }
  set half_perimeter [expr {[llength $xs] < 2 ? 0 : [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set tiles {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set first_column [gcell_index $columns [$box xMin]]
    set last_column [gcell_index $columns [expr {[$box xMax] - 1}]]
    set first_row [gcell_index $rows [$box yMin]]
    set last_row [gcell_index $rows [expr {[$box yMax] - 1}]]
    for {set column $first_column} {$column <= $last_column} {incr column} {
      for {set row $first_row} {$row <= $last_row} {incr row} {
        dict set tiles $column,$row 1
      }
    }
  }
  set length [expr {max([dict size $tiles] - 1, 0) * $pitch}]
  return [list $half_perimeter $length]
}

# Straight guides for one net, or 0 where they would cross a macro or a partition.
proc straight_clock_guides {net} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set stack [lmap name {Metal1 Metal2 Metal3 Metal4 Metal5} {$tech findLayer $name}]
  set grid [$block getGCellGrid]
  set columns [$grid getGridX]
  set rows [$grid getGridY]
  set die [$block getDieArea]
  set edge_x [concat $columns [list [$die xMax]]]
  set edge_y [concat $rows [list [$die yMax]]]
  set pins {}
  foreach box [net_pin_boxes $net] {
    lassign $box x1 y1 x2 y2
    lappend pins [list [gcell_index $columns [expr {($x1 + $x2) / 2}]] [gcell_index $rows [expr {($y1 + $y2) / 2}]] $box]
  }
  set pin_rows [lsort -integer [lmap pin $pins {lindex $pin 1}]]
  set trunk_row [lindex $pin_rows [expr {[llength $pin_rows] / 2}]]
  set trunk_low [expr {max($trunk_row - 1, 0)}]
  set trunk_high [expr {min($trunk_row + 1, [llength $rows] - 1)}]
  set pin_columns [lmap pin $pins {lindex $pin 0}]
  set tile_box {{first_column first_row last_column last_row} {
    upvar edge_x edge_x edge_y edge_y
    list [lindex $edge_x $first_column] [lindex $edge_y $first_row] \
      [lindex $edge_x [expr {$last_column + 1}]] [lindex $edge_y [expr {$last_row + 1}]]
  }}
  set boxes [list [list Metal5 [apply $tile_box [tcl::mathfunc::min {*}$pin_columns] $trunk_low \
    [tcl::mathfunc::max {*}$pin_columns] $trunk_high]]]
  foreach pin $pins {
    lassign $pin column row
    lappend boxes [list Metal4 [apply $tile_box $column [expr {min($row, $trunk_low)}] $column [expr {max($row, $trunk_high)}]]]
    lappend boxes [list Metal5 [apply $tile_box $column $row $column $row]]
  }
  set blocks [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
  foreach entry $boxes {
    lassign [lindex $entry 1] x1 y1 x2 y2
    foreach box $blocks {
      if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
        return 0
      }
    }
  }

  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  foreach entry $boxes {
    lassign $entry layer box
    set layer [$tech findLayer $layer]
    odb::dbGuide_create $net $layer [lindex $stack 4] [odb::new_Rect {*}$box] 0
  }
  foreach iterm [$net getITerms] {
    set pin [$iterm getBBox]
    foreach layer [lrange $stack 0 3] above [lrange $stack 1 4] {
      set guide [odb::dbGuide_create $net $layer $above \
        [odb::new_Rect [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] 0]
      $guide setIsConnectedToTerm 1
    }
  }
  return 1
}

# Clock nets above the leaf buffers whose guides detour, given straight guides. With
# unrouted_only, nets that keep their wires are left alone (the ECO rounds, whose
# incremental global route guides only the nets that lost their wires). Returns the
# number of detours left.
proc straighten_clock_detours {{unrouted_only 0}} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set straightened 0
  set left 0
  foreach net [clock_nets_above_leaves] {
    if {$unrouted_only && [$net getWire] ne "NULL"} continue
    lassign [clock_net_spans $net] half_perimeter length
    if {$length <= 2 * $half_perimeter + 200 * $dbu} continue
    set before [format %.1f [expr {double($length) / $dbu}]]
    set span [format %.1f [expr {double($half_perimeter) / $dbu}]]
    if {![straight_clock_guides $net]} {
      utl::warn FLW 919 "Clock net [$net getName] covers $before um of guides for $span um of half perimeter, and straight guides would cross a block"
      incr left
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set after [format %.1f [expr {double([lindex [clock_net_spans $net] 1]) / $dbu}]]
    utl::info FLW 918 "Clock net [$net getName]: $before um of guides for $span um of half perimeter, straight guides cover $after um"
    incr straightened
  }
  utl::info FLW 920 "$straightened clock nets above the leaf buffers given straight guides, $left detours left"
  return $left
}
