# Each tile SRAM output is captured by a flop placed right in front of its pin, in the
# first two rows below the SRAM's halo, alternating between them. Clock to output
# leaves about 2 ns of the period, and a capture flop placed freely has put up to
# 86 fF of wire on an output whose Liberty limit is 64 fF. The flops stay fixed through
# global placement (post_global_place.tcl frees them).
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
set rows [$block getRows]
set site_width [[[lindex $rows 0] getSite] getWidth]
set row_height [[[lindex $rows 0] getSite] getHeight]
set row_orient {}
foreach row $rows {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}

foreach sram [$block getInsts] {
  if {[[$sram getMaster] getName] ni $::env(MACRO_NAMES)} continue
  set box [$sram getBBox]
  set below [lsort -integer -decreasing [lmap y [dict keys $row_orient] {
    expr {$y + $row_height <= [$box yMin] - $halo ? $y : [continue]}
  }]]
  set placed 0
  foreach iterm [$sram getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
    set loads [lmap other [[$iterm getNet] getITerms] {expr {$other eq $iterm ? [continue] : $other}}]
    if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL" || [[[lindex $loads 0] getMTerm] getName] ne "D"} continue
    set flop [[lindex $loads 0] getInst]
    set pin_box [$iterm getBBox]
    set width [[$flop getMaster] getWidth]
    set x [expr {([$pin_box xMin] + [$pin_box xMax] - $width) / 2}]
    set x [expr {$x / $site_width * $site_width}]
    set y [lindex $below [expr {$placed % 2}]]
    $flop setOrient [dict get $row_orient $y]
    $flop setLocation $x $y
    $flop setPlacementStatus FIRM
    incr placed
  }
  if {$placed == 0} {
    utl::error FLW 975 "No capture flops found on the outputs of [$sram getName]"
  }
  utl::info FLW 976 "$placed capture flops placed in front of [$sram getName]"
}
