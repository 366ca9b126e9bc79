# CELLS LEFT IN THE SLICE ROW
# The slice row holds no placement rows, yet global placement ends with a few hundred cells over
# the slices and in the channels, most of them near the die centre where it started
# them. The legalizer then sends each to the nearer strip, up to 650 um away and often
# to the far side of its own logic, after design repair has buffered its wires where
# it was. Each such cell is moved to the strip that holds most of its connections.
set block [ord::get_db_block]
set slices [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "rmu_slice" ? $inst : [continue]}}]
set slice_bottom [tcl::mathfunc::min {*}[lmap inst $slices {[$inst getBBox] yMin}]]
set slice_top [tcl::mathfunc::max {*}[lmap inst $slices {[$inst getBBox] yMax}]]
set slice_middle [expr {($slice_bottom + $slice_top) / 2}]

proc in_slice_row {inst bottom top} {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    return 0
  }
  set box [$inst getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  return [expr {$y > $bottom && $y < $top}]
}

set south_row_y [tcl::mathfunc::max {*}[lmap row [$block getRows] {
  expr {[lindex [$row getOrigin] 1] < $slice_bottom ? [lindex [$row getOrigin] 1] : [continue]}
}]]
set north_row_y [tcl::mathfunc::min {*}[lmap row [$block getRows] {
  expr {[lindex [$row getOrigin] 1] > $slice_top ? [lindex [$row getOrigin] 1] : [continue]}
}]]
foreach row [$block getRows] {
  set row_orient([lindex [$row getOrigin] 1]) [$row getOrient]
}

set stray [lmap inst [$block getInsts] {expr {[in_slice_row $inst $slice_bottom $slice_top] ? $inst : [continue]}}]
set moved_north 0
foreach inst $stray {
  set north 0
  set south 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst || [in_slice_row [$other getInst] $slice_bottom $slice_top]} continue
      set box [$other getBBox]
      if {([$box yMin] + [$box yMax]) / 2 > $slice_middle} {
        incr north
      } else {
        incr south
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      if {([$box yMin] + [$box yMax]) / 2 > $slice_middle} {
        incr north
      } else {
        incr south
      }
    }
  }
  set y [expr {$north > $south ? $north_row_y : $south_row_y}]
  incr moved_north [expr {$north > $south}]
  $inst setOrient $row_orient($y)
  $inst setLocation [lindex [$inst getLocation] 0] $y
}
utl::info FLW 974 "[llength $stray] cells moved out of the slice row, $moved_north of them north"

# The stage flops and the south anchors were fixed only for global placement. From
# here on the resizer and the legalizer may size and shift them like any other cell.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

# EARLY LEGALIZATION
# Design repair then sees the wires that the final legalization keeps.
source $::env(FLOW_DIR)/common/padding.tcl
detailed_placement {*}[env_var_or_empty DETAIL_PLACEMENT_ARGS]

source $::env(FLOW_DIR)/top/scan_stitch.tcl
