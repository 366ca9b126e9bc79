# EDGE PLANS
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

foreach edge {north south} {
  lassign $::env(MACROS_[string toupper $edge]) master_name layout gap
  set insts [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master_name ? $inst : [continue]}}]]
  if {[llength $insts] != 2} {
    utl::error FLW 920 "Expected two $master_name instances on the $edge edge, found [llength $insts]"
  }
  set master [[lindex $insts 0] getMaster]
  set width [$master getWidth]
  set height [$master getHeight]

  # A pair either side of a central channel of GAP um, or flush with the core's corners.
  if {$layout eq "centre"} {
    set middle [expr {([$core xMin] + [$core xMax]) / 2}]
    set half_gap [expr {round($gap * $dbu / 2)}]
    set xs [list [expr {$middle - $half_gap - $width}] [expr {$middle + $half_gap}]]
  } else {
    set xs [list [$core xMin] [expr {[$core xMax] - $width}]]
  }
  # North macros stay R0 with their pins facing south, south ones are MX facing north.
  if {$edge eq "north"} {
    set rows [expr {([$core yMax] - $height - [$core yMin]) / $row_height}]
    set y [expr {[$core yMin] + $rows * $row_height}]
    set orientation R0
  } else {
    set y [$core yMin]
    set orientation MX
  }

  foreach inst $insts x $xs {
    set x [expr {[$core xMin] + ($x - [$core xMin]) / $site_width * $site_width}]
    place_macro -macro_name [$inst getName] -orientation $orientation -exact \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  }
}
