# Stream, clock, reset and top-chain pins in one group at the middle of the north
# and south edges, each group's clock at its centre. The ports of the slice chains
# sit straight above or below the slice pins that they feed, so those chains pass
# through the top without crossing it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set layer $::env(PIN_LAYER)
set pitch [expr {round($::env(PIN_PITCH) * $dbu)}]
set track [lindex [[$block findTrackGrid [$tech findLayer $layer]] getGridPatternX 0] 2]
set middle [expr {([$die xMin] + [$die xMax]) / 2 / $track * $track}]

proc place_top_pin {name x y} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  place_pin -pin_name $name -layer $::env(PIN_LAYER) -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -pin_size {0.3 0.8} -force_to_die_boundary
}

proc pins_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $found]} {
      utl::error FLW 963 "Pin pattern $pattern matches no port"
    }
    lappend names {*}$found
  }
  return $names
}

# CENTRE GROUPS
foreach edge {north south} {
  set names [pins_matching $::env(PINS_[string toupper $edge])]
  set half [expr {[llength $names] / 2}]
  set names [linsert $names $half $::env(PIN_CENTRE_[string toupper $edge])]
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  set index 0
  foreach name $names {
    place_top_pin $name [expr {$middle + ($index - $half) * $pitch}] $y
    incr index
  }
}

# SLICE CHAINS
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rmu_slice"} continue
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![string match scan_in* $pin_name] && ![string match scan_out* $pin_name]} continue
    set net [$iterm getNet]
    set bterms [expr {$net eq "NULL" ? {} : [$net getBTerms]}]
    if {[llength $bterms] != 1} {
      utl::error FLW 964 "[$inst getName]/$pin_name is not wired straight to a top port"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2 / $track * $track}]
    set y [expr {[string match scan_in* $pin_name] ? [$die yMax] : [$die yMin]}]
    place_top_pin [[lindex $bterms 0] getName] $x $y
  }
}

set unplaced [lmap bterm [$block getBTerms] {
  expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]}
}]
if {[llength $unplaced]} {
  utl::error FLW 965 "Pins in no pin plan: $unplaced"
}
