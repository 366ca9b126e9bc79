# Reserved Metal5 tracks: track k of the top die where k mod 5 = 0. RESERVED_ORIGIN_Y
# is this level's die origin in top-level coordinates, a whole number of tracks.
proc reserved_track_ys {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$tech getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [$tech findLayer Metal5]]
  lassign [$grid getGridPatternY 0] first count pitch
  set origin [expr {round($::env(RESERVED_ORIGIN_Y) * $dbu)}]
  if {$origin % $pitch != 0} {
    utl::error FLW 901 "RESERVED_ORIGIN_Y $::env(RESERVED_ORIGIN_Y) is not on the Metal5 track grid"
  }
  set ys {}
  foreach y [$grid getGridY] {
    set offset [expr {$y - [$die yMin]}]
    if {$offset % $pitch == 0 && ($origin / $pitch + $offset / $pitch) % 5 == 0} {
      lappend ys $y
    }
  }
  return $ys
}

# 1 where a Metal5 box keeps the spacing of the tech LEF's Metal5 table to a minimum
# wire on any reserved track: 0.21 um, or 0.24 um for a box at least 0.39 um wide
# that runs more than 1 um along the track.
proc metal5_clear {reserved x1 y1 x2 y2} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set half_wire [expr {round(0.1 * $dbu)}]
  set wide [expr {min($x2 - $x1, $y2 - $y1) >= round(0.39 * $dbu) && $x2 - $x1 > $dbu}]
  set spacing [expr {round(($wide ? 0.24 : 0.21) * $dbu)}]
  foreach y $reserved {
    if {$y1 < $y + $half_wire + $spacing && $y2 > $y - $half_wire - $spacing} {
      return 0
    }
  }
  return 1
}
