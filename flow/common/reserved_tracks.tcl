source $::env(FLOW_DIR)/common/reserved.tcl

set block [ord::get_db_block]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set half_width [expr {[$metal5 getWidth] / 2}]
set die [$block getDieArea]
set reserved [reserved_track_ys]
foreach y $reserved {
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
}
utl::info FLW 902 "Reserved [llength $reserved] Metal5 tracks by routing blockage"
