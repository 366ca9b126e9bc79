# The row at y that holds x. Rows at the top are split at the macros.
proc row_of {block y x} {
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x && $x <= [$box xMax]} {
      return $row
    }
  }
  return "NULL"
}

proc pin_dense_master {master} {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  return [expr {$signals >= 5}]
}

# Cells by the bottom edge of their row, and the macros apart. Supply wires and vias
# on Metal2 that reach into a row past its rails (the jumpers under the stripes) are
# kept by that row, since the legalizer's blocked-layer check (DPL-0010) fails a cell
# under them. The via stacks on the rails leave the rows free.
proc row_cells {block} {
  set ::row_cells {}
  set ::macro_boxes {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      dict lappend ::row_cells [$box yMin] $inst
    }
  }
  set row [lindex [$block getRows] 0]
  set ::row_base [[$row getBBox] yMin]
  set ::row_height [expr {[[$row getBBox] yMax] - $::row_base}]
  set ::supply_boxes {}
  set rail [ord::microns_to_dbu 0.5]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [expr {[$sbox getBlockVia] ne "NULL" ? [$sbox getBlockVia] : [$sbox getTechVia]}]
          if {[[$via getBottomLayer] getRoutingLevel] > 2} continue
        } elseif {[[$sbox getTechLayer] getName] ne "Metal2"} {
          continue
        }
        set first [expr {([$sbox yMin] + $rail - $::row_base) / $::row_height}]
        set last [expr {([$sbox yMax] - $rail - $::row_base) / $::row_height}]
        for {set index $first} {$index <= $last} {incr index} {
          dict lappend ::supply_boxes $index [list [$sbox xMin] [$sbox xMax]]
        }
      }
    }
  }
}

# A cell that moves leaves the list of its old row.
proc row_cells_remove {inst} {
  set y [[$inst getBBox] yMin]
  if {[dict exists $::row_cells $y]} {
    dict set ::row_cells $y [lsearch -all -inline -not -exact [dict get $::row_cells $y] $inst]
  }
}

proc span_free {block row x1 x2 skip {fixed_only 0}} {
  set box [$row getBBox]
  if {$x1 < [$box xMin] || $x2 > [$box xMax]} {
    return 0
  }
  set site [[$row getSite] getWidth]
  set cells [expr {[dict exists $::row_cells [$box yMin]] ? [dict get $::row_cells [$box yMin]] : {}}]
  foreach inst $cells {
    if {[lsearch -exact $skip $inst] >= 0} continue
    if {$fixed_only && [$inst getPlacementStatus] ni {FIRM LOCKED COVER}} continue
    set ibox [$inst getBBox]
    set pad [expr {[pin_dense_master [$inst getMaster]] ? $site : 0}]
    if {[$ibox xMin] - $pad < $x2 && [$ibox xMax] + $pad > $x1} {
      return 0
    }
  }
  set index [expr {([$box yMin] - $::row_base) / $::row_height}]
  if {[dict exists $::supply_boxes $index]} {
    foreach span [dict get $::supply_boxes $index] {
      if {[lindex $span 0] < $x2 && [lindex $span 1] > $x1} {
        return 0
      }
    }
  }
  foreach macro $::macro_boxes {
    lassign $macro mx1 my1 mx2 my2
    if {$my1 < [$box yMax] && $my2 > [$box yMin] && $mx1 < $x2 && $mx2 > $x1} {
      return 0
    }
  }
  foreach blockage [$block getBlockages] {
    set bbox [$blockage getBBox]
    if {[$bbox yMin] < [$box yMax] && [$bbox yMax] > [$box yMin] && [$bbox xMin] < $x2 && [$bbox xMax] > $x1} {
      return 0
    }
  }
  return 1
}

# Row orientation with the cell mirrored about its vertical axis.
proc mirrored_orient {orient} {
  return [dict get {R0 MY MX R180 MY R0 R180 MX} $orient]
}
