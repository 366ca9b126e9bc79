# A TopMetal2 stripe that runs off the end of an SRAM supply pin meets it in a short
# piece, and pdngen centres that stack's Metal5 pad off the midline between reserved
# tracks. Every such stack, with the patches that pdngen put on the same centre, is
# removed. The pin keeps its stacks under the other stripes.
source $::env(FLOW_DIR)/common/reserved.tcl

set block [ord::get_db_block]
set reserved [reserved_track_ys]

proc metal5_boxes {sbox} {
  set via [$sbox getBlockVia]
  set boxes [expr {$via eq "NULL" ? [[$sbox getTechVia] getBoxes] : [$via getBoxes]}]
  set x [expr {([$sbox xMin] + [$sbox xMax]) / 2}]
  set y [expr {([$sbox yMin] + [$sbox yMax]) / 2}]
  set found {}
  foreach box $boxes {
    if {[[$box getTechLayer] getName] eq "Metal5"} {
      lappend found [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
    }
  }
  return $found
}

set removed 0
foreach net_name {VDD VSS} {
  set shapes {}
  set blocked {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getWireShapeType] ne "DRCFILL"} continue
      set centre [list [expr {([$sbox xMin] + [$sbox xMax]) / 2}] [expr {([$sbox yMin] + [$sbox yMax]) / 2}]]
      dict lappend shapes $centre $sbox
      if {![$sbox isVia]} continue
      foreach box [metal5_boxes $sbox] {
        if {![metal5_clear $reserved {*}$box]} {
          dict set blocked $centre 1
        }
      }
    }
  }
  foreach centre [dict keys $blocked] {
    foreach sbox [dict get $shapes $centre] {
      odb::dbSBox_destroy $sbox
    }
    incr removed
  }
}
utl::info FLW 990 "Removed $removed supply stacks whose Metal5 pad comes too close to a reserved track"
