# The register stage of each slice is fenced in front of the slice pins that it
# serves: the flops that drive or capture a pin on the slice's north edge above the
# slice, those on its south edge below it. Without a fence the placer is free to put
# a stage flop anywhere along its two-millimetre route, since the wire length is the
# same. STAGE_FENCE gives each fence's width and height in um.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
lassign $::env(STAGE_FENCE) fence_width fence_height
set half_width [expr {round($fence_width * $dbu / 2)}]
set height [expr {round($fence_height * $dbu)}]
set rows [$block getRows]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_base [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]

proc is_flop {inst} {
  return [expr {[$inst findITerm SCD] ne "NULL" || [$inst findITerm CLK] ne "NULL" && [$inst findITerm Q] ne "NULL"}]
}

foreach slice [$block getInsts] {
  if {[[$slice getMaster] getName] ne "rmu_slice"} continue
  set box [$slice getBBox]
  set edge_middle [expr {([$box yMin] + [$box yMax]) / 2}]

  # STAGE FLOPS BY EDGE
  set stages {north {} south {}}
  set pin_xs {north {} south {}}
  foreach iterm [$slice getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    # Until the chains are stitched, a scan flop's SCD loops back to its own Q.
    set others [lsort -unique [lmap other [$net getITerms] {expr {$other eq $iterm ? [continue] : [$other getInst]}}]]
    if {[llength $others] != 1 || ![is_flop [lindex $others 0]]} continue
    set pin_box [$iterm getBBox]
    set edge [expr {[$pin_box yMin] > $edge_middle ? "north" : "south"}]
    dict lappend stages $edge [lindex $others 0]
    dict lappend pin_xs $edge [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  }

  # FENCES
  foreach edge {north south} {
    set flops [dict get $stages $edge]
    if {![llength $flops]} {
      utl::error FLW 970 "No stage flops at the $edge edge of [$slice getName]"
    }
    set xs [dict get $pin_xs $edge]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    if {$edge eq "north"} {
      set y1 [expr {$row_base + ([$box yMax] + $halo - $row_base + $row_height - 1) / $row_height * $row_height}]
      set y2 [expr {$y1 + $height}]
    } else {
      set y2 [expr {$row_base + ([$box yMin] - $halo - $row_base) / $row_height * $row_height}]
      set y1 [expr {$y2 - $height}]
    }
    set region [odb::dbRegion_create $block "[$slice getName]_${edge}_stage"]
    odb::dbBox_create $region [expr {$centre - $half_width}] $y1 [expr {$centre + $half_width}] $y2
    $region setRegionType EXCLUSIVE
    foreach flop $flops {
      $region addInst $flop
    }
    utl::info FLW 971 "[llength $flops] stage flops fenced at the $edge edge of [$slice getName]"
  }
}
