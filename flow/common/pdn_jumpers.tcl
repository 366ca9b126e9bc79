# Rail stacks whose Metal5 pad comes too close to a reserved track are removed. Each
# rail left without a stack under a TopMetal1 strap is joined to the nearest rail of
# its net that keeps one, by a short Metal2 jumper beside the stack column (VDD to the
# west, VSS to the east) with a Via1 at each end.
source $::env(FLOW_DIR)/common/reserved.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set metal2 [$tech findLayer Metal2]
set reserved [reserved_track_ys]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set jumper_offset [expr {round(0.6 * $dbu)}]
set jumper_half_width [expr {[$metal2 getWidth] / 2}]

# RAIL STACKS
# A stack is its vias and the min-area patches that pdngen adds, all on one centre.
set stacks {}
set rail_via ""
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} continue
      set centre [list $net_name [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      dict lappend stacks $centre $sbox
      if {[$sbox isVia] && [[[$sbox getBlockVia] getBottomLayer] getName] eq "Metal1"} {
        dict set rail_stack $centre 1
        set rail_via [$sbox getBlockVia]
      }
    }
  }
}

set kept {}
set removed {}
dict for {centre sboxes} $stacks {
  if {![dict exists $rail_stack $centre]} continue
  set clear 1
  foreach sbox $sboxes {
    if {![$sbox isVia]} continue
    set origin [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
    foreach box [[$sbox getBlockVia] getBoxes] {
      if {[[$box getTechLayer] getName] ne "Metal5"} continue
      lassign $origin x y
      if {![metal5_clear $reserved [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]} {
        set clear 0
      }
    }
  }
  if {$clear} {
    dict set kept $centre 1
  } else {
    foreach sbox $sboxes {
      odb::dbSBox_destroy $sbox
    }
    lappend removed $centre
  }
}

# JUMPERS
set jumpers 0
set stranded {}
foreach centre $removed {
  lassign $centre net_name x y
  set target ""
  foreach step {2 -2 4 -4} {
    set candidate [list $net_name $x [expr {$y + $step * $row_height}]]
    if {[dict exists $kept $candidate]} {
      set target [lindex $candidate 2]
      break
    }
  }
  if {$target eq ""} {
    lappend stranded $centre
    continue
  }
  set net [$block findNet $net_name]
  set jumper_x [expr {$net_name eq "VDD" ? $x - $jumper_offset : $x + $jumper_offset}]
  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire $metal2 [expr {$jumper_x - $jumper_half_width}] [expr {min($y, $target)}] \
    [expr {$jumper_x + $jumper_half_width}] [expr {max($y, $target)}] STRIPE
  odb::dbSBox_create $swire $rail_via $jumper_x $y STRIPE
  odb::dbSBox_create $swire $rail_via $jumper_x $target STRIPE
  incr jumpers
}

utl::info FLW 940 "Rail stacks: [dict size $kept] kept, [llength $removed] removed near reserved tracks, $jumpers jumpers"
if {[llength $stranded]} {
  utl::error FLW 941 "[llength $stranded] rail crossings have no stacked neighbour within four rails, first at [lindex $stranded 0]"
}
