# The register stage of each slice is placed in front of the slice pins that it
# serves: the flops that drive or capture a pin on the slice's north edge go above the
# slice, those on its south edge below it. Left to the global placer, a stage flop
# could go anywhere along its two-millimetre route, since the wire length is the same.
# The flops are set out in pin order, STAGE_ROWS rows deep from the row nearest the
# slice, and stay fixed through global placement (post_global_place.tcl frees them).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round([lindex $::env(SLICE_HALO) 1] * $dbu)}]
set stage_rows $::env(STAGE_ROWS)
set rows [$block getRows]
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set row_start [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 0}]]
set row_orient {}
foreach row $rows {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" || [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "rmu_slice"} continue
  set box [$slice getBBox]
  set edge_middle [expr {([$box yMin] + [$box yMax]) / 2}]

  # STAGE FLOPS BY EDGE
  set stages {north {} south {}}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    # Until the chains are stitched, a scan flop's SCD loops back to its own Q.
    set others [lsort -unique [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : [$other getInst]}}]]
    if {[llength $others] != 1 || ![is_flop [lindex $others 0]]} continue
    set pin_box [$iterm getBBox]
    set edge [expr {[$pin_box yMin] > $edge_middle ? "north" : "south"}]
    dict lappend stages $edge [list [lindex $others 0] [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  }

  # PLACEMENT
  foreach edge {north south} {
    set flops [lsort -integer -index 1 [dict get $stages $edge]]
    if {![llength $flops]} {
      utl::error FLW 970 "No stage flops at the $edge edge of [$slice getName]"
    }
    if {$edge eq "north"} {
      set first_row [expr {$row_base + ([$box yMax] + $halo - $row_base + $row_height - 1) / $row_height * $row_height}]
      set step $row_height
    } else {
      set first_row [expr {$row_base + ([$box yMin] - $halo - $row_base) / $row_height * $row_height - $row_height}]
      set step [expr {-$row_height}]
    }

    # Columns one flop and two padding sites wide, centred on the pins.
    set column [expr {([[[lindex $flops 0 0] getMaster] getWidth] + 3 * $site_width - 1) / $site_width * $site_width}]
    set columns [expr {([llength $flops] + $stage_rows - 1) / $stage_rows}]
    set centre [expr {([lindex $flops 0 1] + [lindex $flops end 1]) / 2}]
    set left [expr {$row_start + ($centre - $columns * $column / 2 - $row_start) / $site_width * $site_width}]
    set index 0
    foreach flop $flops {
      set inst [lindex $flop 0]
      set y [expr {$first_row + ($index % $stage_rows) * $step}]
      $inst setOrient [dict get $row_orient $y]
      $inst setLocation [expr {$left + ($index / $stage_rows) * $column + $site_width}] $y
      $inst setPlacementStatus FIRM
      incr index
    }
    utl::info FLW 971 "[llength $flops] stage flops placed at the $edge edge of [$slice getName]"
  }
}
