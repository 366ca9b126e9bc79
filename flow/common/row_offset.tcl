# initialize_floorplan puts rows on multiples of the row height from the die origin.
# Move them down so that every Metal1 rail sits 0.21 um (half a track) off the reserved
# Metal5 pattern, whose period is 2.1 um from the top die origin.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set period [expr {round(2.1 * $dbu)}]
set phase [expr {round(0.21 * $dbu)}]
set origin [expr {round($::env(RESERVED_ORIGIN_Y) * $dbu)}]

set rows [$block getRows]
set bottom [tcl::mathfunc::min {*}[lmap row $rows {lindex [$row getOrigin] 1}]]
set shift [expr {($phase - ($origin + $bottom)) % $period}]
if {$shift > 0} {
  set shift [expr {$shift - $period}]
}

foreach row $rows {
  lassign [$row getOrigin] x y
  set site [$row getSite]
  set args [list [$row getName] $site $x [expr {$y + $shift}] [$row getOrient] [$row getDirection] \
    [$row getSiteCount] [$row getSpacing]]
  odb::dbRow_destroy $row
  odb::dbRow_create $block {*}$args
}
utl::info FLW 905 "Rows moved by [expr {double($shift) / $dbu}] um onto the reserved-track phase"
$block setCoreArea [$block computeCoreArea]
