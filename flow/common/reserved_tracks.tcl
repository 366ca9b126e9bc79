# Metal5 track k of the top die is reserved where k mod 5 = 0. RESERVED_ORIGIN_Y is
# this level's die origin in top-level coordinates, a whole number of tracks.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set metal5 [$tech findLayer Metal5]
set die [$block getDieArea]
set grid [$block findTrackGrid $metal5]

set pitch [lindex [$grid getGridPatternY 0] 2]
set origin [expr {round($::env(RESERVED_ORIGIN_Y) * $dbu)}]
if {$origin % $pitch != 0} {
  utl::error FLW 901 "RESERVED_ORIGIN_Y $::env(RESERVED_ORIGIN_Y) is not on the Metal5 track grid"
}
set origin_tracks [expr {$origin / $pitch}]
set half_width [expr {[$metal5 getWidth] / 2}]

set reserved 0
foreach y [$grid getGridY] {
  set track [expr {$origin_tracks + ($y - [$die yMin]) / $pitch}]
  if {($y - [$die yMin]) % $pitch != 0 || $track % 5 != 0} continue
  odb::dbObstruction_create $block $metal5 [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
  incr reserved
}
utl::info FLW 902 "Reserved $reserved Metal5 tracks by routing blockage"
