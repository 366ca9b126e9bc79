source $::env(FLOW_DIR)/common/reserved.tcl
source $::env(FLOW_DIR)/checks/wires.tcl
source $::env(FLOW_DIR)/checks/limits.tcl
read_db $::env(CHECK_ODB)
load_patches
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set top [expr {$::env(DESIGN_NAME) eq "rmu"}]
set failures 0
set report [open $::env(CHECK_REPORT) w]

proc record {ok message} {
  global failures report
  set line "[expr {$ok ? {pass} : {FAIL}}] $message"
  puts $line
  puts $report $line
  if {!$ok} {
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc overlaps {box x1 y1 x2 y2} {
  expr {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]}
}

# UTILIZATION
# At the top the slices are abstracts, so slice utilization is taken on the slice's
# own database only.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match *fill* [$master getName]] \
      && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
if {$top} {
  puts "slice utilization: not measured at the top, see the check on the slice database"
} else {
  set macro_area [tcl::mathop::+ 0.0 {*}[lmap inst $macros {expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}}]]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
  record [expr {$utilization <= $::env(UTILIZATION_TARGET)}] [format "utilization %.3f%% (cells and SRAMs %.0f um2 over a core of %.0f um2, target %s%%)" \
    $utilization [expr {($cell_area + $macro_area) / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}] $::env(UTILIZATION_TARGET)]
}

# DIE AREA
# The goal is the die_area_um2 entry of the level's locked limits.
set limits [file join [file dirname $::env(FLOW_DIR)] signoff $::env(DESIGN_NAME).limits.toml]
set goal [die_area_goal_in $limits]
set die_area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]
if {![string is double -strict $goal]} {
  record 0 [format "die area %.0f um2, no die_area_um2 goal in %s" $die_area $limits]
} else {
  record [expr {$die_area <= $goal}] [format "die area %.0f um2 (%s x %s um), goal %s um2" \
    $die_area [microns [$die dx]] [microns [$die dy]] $goal]
}

# SLICE ROW
set slices [lmap pair [lsort -integer -index 0 [lmap inst $macros {
  expr {[[$inst getMaster] getName] eq "rmu_slice" ? [list [[$inst getBBox] xMin] $inst] : [continue]}
}]] {lindex $pair 1}]
if {$top} {
  set slice_ys [lsort -integer -unique [lmap inst $slices {expr {[[$inst getBBox] yMin]}}]]
  record [expr {[llength $slices] == 4 && [llength $slice_ys] == 1}] \
    "[llength $slices] slices in one row (lower edges at [join [lmap y $slice_ys {microns $y}] {, }] um)"
  foreach west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    set channel [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]
    record [expr {$channel >= 0 && $channel <= round(30 * $dbu)}] \
      "channel [microns $channel] um between [$west getName] and [$east getName], limit 30 um"
  }
  if {[llength $slices]} {
    set west_end [expr {[[[lindex $slices 0] getBBox] xMin] - [$core xMin]}]
    set east_end [expr {[$core xMax] - [[[lindex $slices end] getBBox] xMax]}]
    foreach side {west east} gap [list $west_end $east_end] {
      record [expr {$gap >= 0 && $gap <= round(50 * $dbu)}] "row end $side [microns $gap] um to the core edge, limit 50 um"
    }
  }
  set ratio [expr {double([$die dx]) / [$die dy]}]
  record [expr {abs($ratio - 3.5) <= 0.01}] \
    [format "aspect ratio %.4f:1 (%s x %s um), target 3.5:1 within 0.01" $ratio [microns [$die dx]] [microns [$die dy]]]
}

# ROWS AND RESERVED TRACKS
set origin [expr {round($::env(RESERVED_ORIGIN_Y) * $dbu)}]
record [expr {$origin % round(18.9 * $dbu) == 0}] "die origin $::env(RESERVED_ORIGIN_Y) um on the 18.9 um grid of the top"
set off_phase 0
foreach row [$block getRows] {
  if {($origin + [lindex [$row getOrigin] 1]) % round(0.42 * $dbu) != round(0.21 * $dbu)} {
    incr off_phase
  }
}
set grid_origin [expr {$origin + [$core yMin]}]
record [expr {$off_phase == 0 && $grid_origin % round(2.1 * $dbu) == round(0.21 * $dbu)}] \
  "row grid 0.21 um off the reserved pattern (core at [microns [$core yMin]], $off_phase rows off the half track)"
set blockages [lmap obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  expr {[[$box getTechLayer] getName] eq "Metal5" ? $box : [continue]}
}]
set missing 0
set half_wire [expr {[[$tech findLayer Metal5] getWidth] / 2}]
foreach y [reserved_track_ys] {
  set covered 0
  foreach box $blockages {
    if {[$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] && [$box yMin] <= $y - $half_wire \
        && [$box yMax] >= $y + $half_wire} {
      set covered 1
      break
    }
  }
  if {!$covered} {
    incr missing
  }
}
record [expr {$missing == 0 && [llength [reserved_track_ys]] > 0}] \
  "[llength [reserved_track_ys]] reserved Metal5 tracks blocked over the full width ($missing missing)"

# MACROS AND KEEP-OUTS
# Rows must stop at every keep-out. Cells are checked too once they are legalized
# (every cell on a row), since global placement leaves them anywhere.
set row_ys [lsort -integer -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set legalized 1
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock] && [lsearch -exact -sorted -integer $row_ys [[$cell getBBox] yMin]] < 0} {
    set legalized 0
    break
  }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
if {$top} {
  set edge_masters [list north [lindex $::env(MACRO_NAMES) 0]]
} else {
  set edge_masters [list north [lindex $::env(MACROS_NORTH) 0] south [lindex $::env(MACROS_SOUTH) 0]]
}
foreach {edge master_name} $edge_masters {
  foreach inst $macros {
    if {[[$inst getMaster] getName] ne $master_name} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {$edge eq "north"} {
      record [expr {[$inst getOrient] eq "R0" && [$core yMax] - [$box yMax] < $row_height}] \
        "$name [$inst getOrient] at the north core edge, pins facing south"
    } else {
      record [expr {[$inst getOrient] eq "MX" && [$box yMin] == [$core yMin]}] \
        "$name [$inst getOrient] at the south core edge, pins facing north"
    }
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] \
      [expr {[$box yMax] + $halo}]]
    set rows_inside [llength [lmap row [$block getRows] {expr {[overlaps [$row getBBox] {*}$keep_out] ? 1 : [continue]}}]]
    set intruders 0
    if {$legalized} {
      foreach cell [$block getInsts] {
        if {![[$cell getMaster] isBlock] && [$cell isPlaced] && [overlaps [$cell getBBox] {*}$keep_out]} {
          incr intruders
        }
      }
    }
    record [expr {$rows_inside == 0 && $intruders == 0}] \
      "$name keep-out of $::env(MACRO_HALO) um: $rows_inside rows, [expr {$legalized ? $intruders : {unlegalized}}] cells inside"
    set pin_side [expr {$edge eq "north" ? [$box yMin] - $halo : [$box yMax] + $halo}]
    set banded 0
    foreach blockage [$block getBlockages] {
      set area [$blockage getBBox]
      if {[$blockage getMaxDensity] < 100 && [$area xMin] <= [$box xMin] && [$area xMax] >= [$box xMax] \
          && [$area yMin] <= $pin_side && [$area yMax] >= $pin_side} {
        set banded 1
      }
    }
    record $banded "$name has a partial blockage in front of its pins"
  }
}
set planned_masters [concat [dict values $edge_masters] [expr {$top ? {rmu_slice} : {}}]]
set planned [lmap inst $macros {expr {[[$inst getMaster] getName] in $planned_masters ? $inst : [continue]}}]
record [expr {[llength $planned] == [llength $macros]}] "[llength $planned] of [llength $macros] macros placed by the edge plans"

# CHANNELS
# Every channel between two macros, or between a macro and the core edge that it does
# not touch (a gap under one row counts as touching), is at least 30 um wide, so that
# routing and hold buffers fit. Channels between two slices are held to the slice row's
# limit instead.
set channel_min [expr {round(30 * $dbu)}]
set narrow {}
set boxes [lmap inst $macros {$inst getBBox}]
foreach box $boxes inst $macros {
  set name [$inst getName]
  foreach other $boxes other_inst $macros {
    if {$other eq $box || ($inst in $slices && $other_inst in $slices)} continue
    if {[$box yMin] < [$other yMax] && [$other yMin] < [$box yMax] && [$other xMin] >= [$box xMax]} {
      set gap [expr {[$other xMin] - [$box xMax]}]
    } elseif {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$other yMin] >= [$box yMax]} {
      set gap [expr {[$other yMin] - [$box yMax]}]
    } else {
      continue
    }
    if {$gap < $channel_min} {
      lappend narrow "$name [format %.2f [expr {double($gap) / $dbu}]] um"
    }
  }
  foreach gap [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$gap >= $row_height && $gap < $channel_min} {
      lappend narrow "$name [format %.2f [expr {double($gap) / $dbu}]] um to the core edge"
    }
  }
}
record [expr {[llength $narrow] == 0}] "macro channels of 30 um or more ([llength $macros] macros[expr {[llength $narrow] ? ", narrow: [join $narrow {, }]" : ""}])"

# PINS
# Brackets in the pin lists name bus bits, not character sets.
set pitch [expr {round($::env(PIN_PITCH) * $dbu)}]
if {$top} {
  set centres [list north $::env(PIN_CENTRE_NORTH) south $::env(PIN_CENTRE_SOUTH)]
} else {
  set centres [list north $::env(PIN_CENTRE)]
}
foreach edge {north south} {
  set patterns [lmap pattern $::env(PINS_[string toupper $edge]) {string map {[ \\[ ] \\]} $pattern}]
  if {[dict exists $centres $edge]} {
    lappend patterns [dict get $centres $edge]
  }
  set y [expr {$edge eq "north" ? [$die yMax] : [$die yMin]}]
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![llength [lmap pattern $patterns {expr {[string match $pattern $name] ? 1 : [continue]}}]]} continue
    incr count
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $::env(PIN_LAYER) || ([$box yMax] != $y && [$box yMin] != $y)} {
          lappend wrong $name
        }
      }
    }
  }
  record [expr {$count > 0 && ![llength $wrong]}] "$count pins on the $edge edge on $::env(PIN_LAYER) ([llength $wrong] elsewhere: [lrange $wrong 0 4])"
}
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
foreach {edge pin} $centres {
  set centre [[lindex [[$block findBTerm $pin] getBPins] 0] getBBox]
  record [expr {abs(([$centre xMin] + [$centre xMax]) / 2 - $middle) <= $pitch}] \
    "$pin at x [microns [expr {([$centre xMin] + [$centre xMax]) / 2}]] on the $edge edge, middle [microns $middle]"
}

# ROUTING LAYERS
record [expr {$::env(MIN_ROUTING_LAYER) eq "Metal2" && $::env(MAX_ROUTING_LAYER) eq "Metal5"}] \
  "signal layers $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"
set above 0
set metal5 [[$tech findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach shape [wire_shapes $net] {
    if {[[$tech findLayer [lindex $shape 0]] getRoutingLevel] > $metal5} {
      incr above
    }
  }
}
record [expr {$above == 0}] "signal shapes above Metal5: $above"
record [expr {$::env(CTS_CLUSTER_SIZE) <= 8}] "clock tree cluster size $::env(CTS_CLUSTER_SIZE), fanout limit 8"

# SCAN
set scan_flops {}
set plain 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[$inst findITerm SCD] ne "NULL"} {
    dict set scan_flops [$inst getName] 0
  } elseif {[string match sg13g2_*df* $name]} {
    incr plain
  }
}
record [expr {$plain == 0 && [dict size $scan_flops] > 0}] "[dict size $scan_flops] scan flops, $plain flops without scan"

# The chain is followed from each scan_in through buffers, delay cells and lockup
# latches to the next SCD pin.
proc passes_scan {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match *buf* $master] || [string match *dlygate* $master]
    || ([info exists ::env(SCAN_LOCKUP)] && $master eq $::env(SCAN_LOCKUP))}
}

proc next_scan_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[passes_scan $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[next_scan_pins [$output getNet]]
        }
      }
    }
  }
  return $found
}
proc reaches_port {net port} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || ![passes_scan [$iterm getInst]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [reaches_port [$output getNet] $port]} {
        return 1
      }
    }
  }
  return 0
}

set stitched [expr {[llength [next_scan_pins [[$block findBTerm {scan_in[0]}] getNet]]] > 0}]
if {!$stitched} {
  record 0 "scan chains are not stitched yet"
} else {
  set lengths {}
  set sync_patterns [expr {[info exists ::env(SCAN_SYNC_FIRST)] ? $::env(SCAN_SYNC_FIRST) : {}}]
  for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set broken ""
    while {![reaches_port $net "scan_out\[$chain\]"]} {
      set pins [next_scan_pins $net]
      if {[llength $pins] != 1} {
        set broken "[llength $pins] scan inputs after [expr {$last eq {} ? {scan_in} : $last}]"
        break
      }
      set last [[[lindex $pins 0] getInst] getName]
      if {[dict get $scan_flops $last]} {
        set broken "loop at $last"
        break
      }
      dict set scan_flops $last 1
      incr length
      set net [[[[lindex $pins 0] getInst] findITerm Q] getNet]
    }
    lappend lengths $length
    set sync_end [expr {$last ne "" && [llength [lmap pattern $sync_patterns {expr {[string match $pattern $last] ? 1 : [continue]}}]]}]
    record [expr {$broken eq "" && !$sync_end}] "chain $chain: $length flops from scan_in\[$chain\] to scan_out\[$chain\] $broken"
  }
  set longest [tcl::mathfunc::max {*}$lengths]
  set shortest [tcl::mathfunc::min {*}$lengths]
  record [expr {$longest - $shortest <= 0.02 * $longest}] "chains balanced within 2% ($shortest to $longest)"
  set orphans [llength [lmap {name seen} $scan_flops {expr {$seen ? [continue] : $name}}]]
  record [expr {$orphans == 0}] "scan flops in no chain: $orphans"
}

close $report
if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
