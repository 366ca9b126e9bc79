source $::env(FLOW_DIR)/common/reserved.tcl
source $::env(FLOW_DIR)/checks/wires.tcl
read_db $::env(CHECK_ODB)
load_patches
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set failures 0

proc record {ok message} {
  global failures
  puts "[expr {$ok ? {pass} : {FAIL}}] $message"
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
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[$master getType] ne "CORE_SPACER" && ![string match *fill* [$master getName]] \
      && ![string match *decap* [$master getName]]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  }
}
set macro_area [tcl::mathop::+ 0.0 {*}[lmap inst $macros {expr {double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}}]]
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
record [expr {$utilization <= $::env(UTILIZATION_TARGET)}] \
  "utilization [format %.1f $utilization]% (cells [format %.0f [expr {$cell_area / $dbu / $dbu}]] um2, target $::env(UTILIZATION_TARGET)%)"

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
set row_ys [lsort -unique [lmap row [$block getRows] {lindex [$row getOrigin] 1}]]
set legalized 1
foreach cell [$block getInsts] {
  if {![[$cell getMaster] isBlock] && [lsearch -exact -sorted -integer $row_ys [[$cell getBBox] yMin]] < 0} {
    set legalized 0
    break
  }
}
set halo [expr {round($::env(MACRO_HALO) * $dbu)}]
foreach edge {north south} {
  set master_name [lindex $::env(MACROS_[string toupper $edge]) 0]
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
set planned [lmap inst $macros {
  expr {[[$inst getMaster] getName] in [list [lindex $::env(MACROS_NORTH) 0] [lindex $::env(MACROS_SOUTH) 0]] ? $inst : [continue]}
}]
record [expr {[llength $planned] == [llength $macros]}] "[llength $planned] of [llength $macros] macros placed by the edge plans"

# CHANNELS
# Every channel between two macros, or between a macro and the core edge that it does
# not touch (a gap under one row counts as touching), is at least 30 um wide, so that
# routing and hold buffers fit.
set channel_min [expr {round(30 * $dbu)}]
set narrow {}
set boxes [lmap inst $macros {$inst getBBox}]
foreach box $boxes name [lmap inst $macros {$inst getName}] {
  foreach other $boxes {
    if {$other eq $box} continue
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
set pitch [expr {round($::env(PIN_PITCH) * $dbu)}]
foreach edge {north south} {
  set patterns $::env(PINS_[string toupper $edge])
  if {$edge eq "north"} {
    lappend patterns $::env(PIN_CENTRE)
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
set centre [[lindex [[$block findBTerm $::env(PIN_CENTRE)] getBPins] 0] getBBox]
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
record [expr {abs(([$centre xMin] + [$centre xMax]) / 2 - $middle) <= $pitch}] \
  "$::env(PIN_CENTRE) at x [microns [expr {([$centre xMin] + [$centre xMax]) / 2}]], middle [microns $middle]"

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

# The chain is followed from each scan_in through buffers to the next SCD pin.
proc next_scan_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $iterm
    } elseif {[string match *buf* [[$inst getMaster] getName]] || [string match *dlygate* [[$inst getMaster] getName]]} {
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
    set master [[[$iterm getInst] getMaster] getName]
    if {![$iterm isInputSignal] || !([string match *buf* $master] || [string match *dlygate* $master])} continue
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

if {$failures} {
  puts "FLOORPLAN CHECK FAIL: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASS"
