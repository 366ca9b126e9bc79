# PIN PLAN
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set layer $::env(PIN_LAYER)
set pitch [expr {round($::env(PIN_PITCH) * $dbu)}]
set track [lindex [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] 2]
set middle [expr {([$die xMin] + [$die xMax]) / 2 / $track * $track}]

proc pins_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $found]} {
      utl::error FLW 903 "Pin pattern $pattern matches no port"
    }
    lappend names {*}$found
  }
  return $names
}

foreach edge {north south} {
  set names [pins_matching $::env(PINS_[string toupper $edge])]
  if {$edge eq "north"} {
    set half [expr {[llength $names] / 2}]
    set names [linsert $names $half $::env(PIN_CENTRE)]
  } else {
    set half [expr {([llength $names] - 1) / 2}]
  }
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  set index 0
  foreach name $names {
    set x [expr {$middle + ($index - $half) * $pitch}]
    place_pin -pin_name $name -layer $layer -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -pin_size {0.3 0.8} -force_to_die_boundary
    incr index
  }
}

# EVERY PORT PLACED
set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  utl::error FLW 904 "Pins in no pin plan: $unplaced"
}
